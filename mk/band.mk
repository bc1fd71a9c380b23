# Track demand across the top's band, and the reach of the top's clock gates

BAND_BUILD       := $(BUILD)/band
BAND_TOP_RESULTS := $(BUILD)/top/results/asap7/tau_top/base
BAND_ROUTED_ODB  ?= $(BAND_TOP_RESULTS)/5_1_grt.odb
BAND_PLACED_ODB  ?= $(BAND_TOP_RESULTS)/3_place.odb
BAND_FINAL_ODB   ?= $(BAND_TOP_RESULTS)/6_final.odb

.PHONY: top-band-cuts top-gate-check

top-band-cuts: ## demand against free tracks and router capacity across vertical cuts of the band at global route
	mkdir -p $(BAND_BUILD)
	BAND_ODB=$(BAND_ROUTED_ODB) BAND_CSV=$(BAND_BUILD)/band_cuts.csv \
		openroad -no_splash -no_init -exit -threads 1 scripts/band_cuts.tcl

# The gate check reads the final top, because clock gates whose registers the placer spread
# are split only before the tree is built (flow/top/gate_split.tcl).
top-gate-check: ## register span and enable sources of every clock gate in the final top
	GATES_ODB=$(BAND_FINAL_ODB) openroad -no_splash -no_init -exit -threads 1 scripts/check_gates.tcl

.PHONY: top-band-picture
top-band-picture: ## PNG of the placed band's east half, registers coloured by owner, in build/band
	mkdir -p $(BAND_BUILD)
	PICTURE_ODB=$(BAND_PLACED_ODB) PICTURE_CELLS=$(BAND_BUILD)/east_cells.txt \
		openroad -no_splash -no_init -exit -threads 1 scripts/band_picture.tcl
	$(PYTHON) scripts/band_picture.py $(BAND_BUILD)/east_cells.txt $(BAND_BUILD)/east_end.png

# Global-route probe of the tree's database (flow/top/grt_probe.tcl), three threads
.PHONY: top-grt-probe
top-grt-probe: $(TOP_PNR_CTS_STAMP) ## global route of the top's tree database with timing and band cuts, no repair, in build/band
	mkdir -p $(BAND_BUILD)
	BAND_PROBE_DIR=$(abspath $(BAND_BUILD)) BAND_SCRIPTS=$(abspath scripts) \
		$(subst NUM_CORES=$(TOP_THREADS),NUM_CORES=3,$(TOP_PNR_ORFS)) $(TOP_LATE_TIMING) \
		run RUN_SCRIPT=$(abspath flow/top/grt_probe.tcl) RUN_LOG_NAME_STEM=grt_probe \
		> $(BAND_BUILD)/grt_probe.log 2>&1 || { tail -20 $(BAND_BUILD)/grt_probe.log; exit 1; }
	grep -A12 'Final congestion report' $(BAND_BUILD)/grt_probe.log | tail -2
	grep '^wns\|^tns\|^worst slack\|^band_cuts: worst' $(BAND_BUILD)/grt_probe.log
