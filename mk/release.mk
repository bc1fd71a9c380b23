# Full rebuild and sign-off of both levels
# The tile is built to its clock tree first. The top is then placed on views from that
# database while the tile is routed. The top's clock tree waits for the tile's routed
# views, and the tile's sign-off runs beside it. The top's sign-off and the own checks run
# side by side at the end, since neither writes what the other reads. A step whose files a later step needs stops
# that later step; every other step runs even when one before it fails. Completed stages
# are kept, so a restarted run goes on from them. The figures come from the sign-off
# reports and the step logs in build/release.

RELEASE_LOG := $(BUILD)/release
RELEASE_STEPS := release-tile-cts release-tile release-tile-signoff release-top-place release-top \
	release-top-signoff release-checks release-checks-bad release-throughput

.PHONY: signoff release-summary $(RELEASE_STEPS)

signoff: ## rebuild tile and top to GDS, run the full sign-off of each and every own check
	@rm -rf $(RELEASE_LOG) && mkdir -p $(RELEASE_LOG)
	@run() { \
	    start=$$(date +%s); \
	    if $(MAKE) --no-print-directory $$1 > $(RELEASE_LOG)/$$1.log 2>&1; then \
	        echo "step $$1: passed, $$(( ($$(date +%s) - start) / 60 )) min"; echo $$1 > $(RELEASE_LOG)/$$1.passed; \
	    else \
	        echo "step $$1: FAILED, $$(( ($$(date +%s) - start) / 60 )) min"; tail -30 $(RELEASE_LOG)/$$1.log; \
	        echo $$1 > $(RELEASE_LOG)/$$1.failed; \
	    fi; }; \
	skip() { echo "step $$1: not run, $$2"; echo $$1 > $(RELEASE_LOG)/$$1.failed; }; \
	run release-tile-cts; \
	if [ -e $(RELEASE_LOG)/release-tile-cts.passed ]; then \
	    run release-top-place & place=$$!; \
	    run release-tile; \
	    run release-tile-signoff & \
	    wait $$place; \
	else \
	    skip release-tile "the tile has no clock tree"; skip release-top-place "the tile has no clock tree"; \
	    skip release-tile-signoff "the tile has no clock tree"; \
	fi; \
	if [ -e $(RELEASE_LOG)/release-tile.passed ] && [ -e $(RELEASE_LOG)/release-top-place.passed ]; then \
	    run release-top; \
	else \
	    skip release-top "the tile's views or the top's placement are missing"; \
	fi; \
	run release-top-signoff & \
	{ run release-checks; run release-checks-bad; run release-throughput; } & \
	wait
	@$(MAKE) --no-print-directory release-summary

release-tile-cts:
	$(MAKE) --no-print-directory tile-cts

release-tile:
	$(MAKE) --no-print-directory tile-views
	$(MAKE) --no-print-directory tile-picture

# Beside the top's clock tree and routing, so on three threads
release-tile-signoff:
	signoff run signoff/tau_tile.toml -j 3 --record

release-top-place:
	$(MAKE) --no-print-directory top-place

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

release-throughput:
	$(MAKE) --no-print-directory throughput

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
