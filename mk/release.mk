# Full rebuild and sign-off of both levels
# Every step runs even when one before it fails, except where a later step
# needs its files (the top is built on the routed tile's views). The top's
# sign-off and the own checks run side by side at the end, since neither
# writes what the other reads. The figures come from the sign-off reports
# and the step logs in build/release.

RELEASE_LOG := $(BUILD)/release
RELEASE_STEPS := release-tile release-tile-signoff release-top release-top-signoff release-checks release-checks-bad

.PHONY: signoff release-summary $(RELEASE_STEPS)

signoff: ## rebuild tile and top to GDS, run the full sign-off of each and every own check
	@rm -rf $(RELEASE_LOG) && mkdir -p $(RELEASE_LOG)
	@run() { \
	    if $(MAKE) --no-print-directory $$1 > $(RELEASE_LOG)/$$1.log 2>&1; then \
	        echo "step $$1: passed"; echo $$1 > $(RELEASE_LOG)/$$1.passed; \
	    else \
	        echo "step $$1: FAILED"; tail -30 $(RELEASE_LOG)/$$1.log; echo $$1 > $(RELEASE_LOG)/$$1.failed; \
	    fi; }; \
	run release-tile; \
	run release-tile-signoff; \
	if [ -e $(RELEASE_LOG)/release-tile.passed ]; then run release-top; \
	else echo "step release-top: not run, the tile has no views"; echo release-top > $(RELEASE_LOG)/release-top.failed; fi; \
	run release-top-signoff & \
	{ run release-checks; run release-checks-bad; } & \
	wait
	@$(MAKE) --no-print-directory release-summary

release-tile:
	$(MAKE) --no-print-directory tile-views
	$(MAKE) --no-print-directory tile-picture

release-tile-signoff:
	signoff run signoff/tau_tile.toml -j 8 --record

release-top:
	$(MAKE) --no-print-directory top-gds
	$(MAKE) --no-print-directory top-picture

# The top's DRC deck runs window by window, so it takes all the cores it can.
release-top-signoff:
	signoff run signoff/tau_top.toml -j 12 --record

release-checks:
	$(MAKE) --no-print-directory checks

release-checks-bad:
	$(MAKE) --no-print-directory checks-bad

# Verdicts and own checks, one line each
release-summary:
	@for level in tau_tile tau_top; do \
	    report=$(BUILD)/signoff/$$level/report.json; \
	    if [ -s $$report ]; then \
	        $(PYTHON) -c 'import json,sys; r=json.load(open(sys.argv[1])); print(sys.argv[2]+": "+str(r.get("verdict")))' $$report $$level; \
	    else echo "$$level: no sign-off report"; fi; \
	done
	@grep -h '^\(PASS\|FAIL\)' $(RELEASE_LOG)/release-checks.log 2>/dev/null || echo "own checks: no results"
	@passed=$$(cat $(RELEASE_LOG)/*.passed 2>/dev/null | wc -l); \
	failed=$$(cat $(RELEASE_LOG)/*.failed 2>/dev/null | wc -l); \
	echo "$$passed steps passed, $$failed failed"; \
	test $$failed -eq 0
