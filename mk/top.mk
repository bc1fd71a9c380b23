# tau_top: synthesis to placement with the tiles and SRAMs as macros, and early sign-off

include flow/common/dont_use.mk
include flow/top/eco.mk

FLOW_HOME   ?= /opt/orfs/flow
TOP_PNR_BUILD   := $(BUILD)/top
TOP_PNR_RESULTS := $(TOP_PNR_BUILD)/results/asap7/tau_top/base
TOP_PNR_LOGS    := $(TOP_PNR_BUILD)/logs/asap7/tau_top/base
TOP_PNR_REPORTS := $(TOP_PNR_BUILD)/reports/asap7/tau_top/base
TOP_PNR_STAMPS  := $(TOP_PNR_BUILD)/stamps

# Fixed thread counts, so that every stage repeats exactly
# Five threads up to the clock tree and twelve for routing and the final steps. Both counts
# are stage inputs. Detailed routing took 191 minutes on eight in top-010, and nothing else
# runs beside it in make signoff. The flow's stage goals carry no order of their own, so they
# run one at a time even under a parallel make (a parallel run once read 1_2_yosys.v before
# it was written).
TOP_THREADS      := 5
TOP_LATE_THREADS := 12
TOP_PNR_ORFS = $(MAKE) -j1 --no-print-directory -f $(FLOW_HOME)/Makefile \
	DESIGN_CONFIG=flow/top/config.mk WORK_HOME=$(abspath $(TOP_PNR_BUILD)) \
	BUILD_DIR=$(abspath $(BUILD)) NUM_CORES=$(TOP_THREADS) DONT_USE_CELLS='$(TAU_DONT_USE_CELLS)' \
	$(TOP_PNR_ORFS_ARGS)
TOP_PNR_ORFS_LATE = $(subst NUM_CORES=$(TOP_THREADS),NUM_CORES=$(TOP_LATE_THREADS),$(TOP_PNR_ORFS)) $(TOP_LATE_TIMING)

# Stage inputs
# A stage is redone when its inputs, or an earlier stage's, change in content. The tile's
# views are read where they stand and are no stage input: the top links the tile as a black
# box from its RTL, the placed abstract and the routed views share outline and pins, and the
# routed views take over for the final stages once they exist.
TOP_PNR_RTL := $(sort $(wildcard rtl/common/*.v)) $(sort $(wildcard rtl/top/*.v)) rtl/tau_top.v \
	$(sort $(wildcard rtl/tile/*.v)) rtl/tau_tile.v
TOP_PNR_SYNTH_INPUTS := $(TOP_PNR_RTL) flow/top/config.mk flow/common/synth.mk \
	flow/common/synth_canonicalize.tcl flow/common/tau_clock_gate.v flow/common/dont_use.mk \
	constraints/tau_top_func.sdc scripts/order_buffers.py
TOP_PNR_FLOORPLAN_INPUTS := flow/top/outline.tcl flow/top/tracks.tcl flow/top/pins.tcl \
	flow/top/macros.tcl flow/top/east_stage.tcl flow/top/ties.tcl flow/top/pdn.tcl flow/common/scan_replace.tcl \
	flow/top/place.mk
TOP_PNR_PLACE_INPUTS := flow/top/scan_stitch.tcl flow/top/scan_enable.tcl flow/top/long_wires.tcl \
	flow/top/place_report.tcl
TOP_PNR_CTS_INPUTS   := flow/top/backend.mk flow/top/clock_prepare.tcl flow/top/gate_split.tcl \
	flow/top/clock_repair.tcl constraints/tau_top_func.sdc
TOP_PNR_ROUTE_INPUTS := flow/top/global_route.tcl flow/top/route_prepare.tcl flow/top/route_reserve.tcl flow/top/route_release.tcl \
	flow/top/final_report.tcl
TOP_PNR_ECO_INPUTS   := flow/tile/eco.tcl flow/tile/eco_apply.tcl flow/tile/eco_route_plan.tcl \
	flow/tile/eco_route.tcl flow/top/eco_route.tcl flow/top/eco_route_plan.tcl flow/top/eco.mk \
	flow/top/eco_clock_plan.tcl flow/top/eco_sdc.tcl

top_pnr_hash = $(firstword $(shell (echo $(1); cat $(2)) | sha256sum))
TOP_PNR_SYNTH_HASH     := $(call top_pnr_hash,synth,$(TOP_PNR_SYNTH_INPUTS))
TOP_PNR_FLOORPLAN_HASH := $(call top_pnr_hash,$(TOP_PNR_SYNTH_HASH) $(TOP_THREADS),$(TOP_PNR_FLOORPLAN_INPUTS))
TOP_PNR_PLACE_HASH     := $(call top_pnr_hash,$(TOP_PNR_FLOORPLAN_HASH),$(TOP_PNR_PLACE_INPUTS))
TOP_PNR_CTS_HASH       := $(call top_pnr_hash,$(TOP_PNR_PLACE_HASH),$(TOP_PNR_CTS_INPUTS))
TOP_PNR_ROUTE_HASH     := $(call top_pnr_hash,$(TOP_PNR_CTS_HASH) $(TOP_LATE_THREADS),$(TOP_PNR_ROUTE_INPUTS))
TOP_PNR_ECO_HASH       := $(call top_pnr_hash,$(TOP_PNR_ROUTE_HASH),$(TOP_PNR_ECO_INPUTS))

TOP_PNR_SYNTH_STAMP     := $(TOP_PNR_STAMPS)/synth-$(TOP_PNR_SYNTH_HASH)
TOP_PNR_FLOORPLAN_STAMP := $(TOP_PNR_STAMPS)/floorplan-$(TOP_PNR_FLOORPLAN_HASH)
TOP_PNR_PLACE_STAMP     := $(TOP_PNR_STAMPS)/place-$(TOP_PNR_PLACE_HASH)
TOP_PNR_CTS_STAMP       := $(TOP_PNR_STAMPS)/cts-$(TOP_PNR_CTS_HASH)
TOP_PNR_ROUTE_STAMP     := $(TOP_PNR_STAMPS)/route-$(TOP_PNR_ROUTE_HASH)
TOP_PNR_ECO_STAMP       := $(TOP_PNR_STAMPS)/eco-$(TOP_PNR_ECO_HASH)
TOP_PNR_FINAL_STAMP     := $(TOP_PNR_STAMPS)/final-$(TOP_PNR_ECO_HASH)

.PHONY: top-synth top-floorplan top-place top-cts top-route top-eco top-final top-gds top-signoff top-early

top-synth: $(TOP_PNR_SYNTH_STAMP) ## synthesize the top's own logic, tiles and SRAMs as macros
top-floorplan: $(TOP_PNR_FLOORPLAN_STAMP) ## outline, pins, macros, tie cells and power grid of the top
top-place: $(TOP_PNR_PLACE_STAMP) ## global and detailed placement of the band, with the timing report
top-cts: $(TOP_PNR_CTS_STAMP) ## clock tree, SRAM clocks on the register tree, setup and hold repair
top-route: $(TOP_PNR_ROUTE_STAMP) ## global and detailed routing on M2 to M7 with the reserved M7 tracks kept free
top-eco: $(TOP_PNR_ECO_STAMP) ## threshold swaps on the routed top
top-final: $(TOP_PNR_FINAL_STAMP) ## final database, netlist and report
top-gds: top-final ## GDS of the top with the tile's GDS where it exists
	$(TOP_PNR_ORFS_LATE) do-gds

# Layout picture from the final DEF, routing layers only
TOP_LEF_DIR := $(FLOW_HOME)/platforms/asap7/lef
.PHONY: top-picture
top-picture: $(TOP_PNR_FINAL_STAMP) ## PNG of the routed top in build/top
	klayout -zz -rd def=$(TOP_PNR_RESULTS)/6_final.def -rd png=$(abspath $(TOP_PNR_BUILD))/tau_top.png \
		-rd lefs="$(TOP_LEF_DIR)/asap7_tech_1x_201209.lef $(foreach vt,L R SL,$(TOP_LEF_DIR)/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
		$(TOP_LEF_DIR)/fakeregfile_128x64.lef $(firstword $(wildcard $(BUILD)/tile/views/tau_tile.lef $(BUILD)/tile/abstract/tau_tile.lef))" \
		-r flow/top/picture.py
	test -s $(TOP_PNR_BUILD)/tau_top.png
top-signoff: top-gds ## full sign-off of the top
	signoff run signoff/tau_top.toml -j 5

# Tile timing by stage
# The floorplan and placement time the tile by views written from its clock tree database,
# so that the top can be placed while the tile is routed. The clock tree and every later
# stage take the routed views. Each stage is handed its views by name, so its result does
# not depend on which views happen to exist when it runs. The placed abstract is no timing
# view for the top: its clock reaches the registers over one unbuffered net of 702 ps.
TOP_TILE_MODEL := $(TOP_PNR_BUILD)/tile_model
TOP_TILE_MODEL_STAMP := $(TOP_TILE_MODEL)/model-$(TILE_CTS_HASH)
TILE_CTS_RESULTS := $(BUILD)/tile/results/asap7/tau_tile/base
TOP_EARLY_TIMING = TILE_TIMING=$(abspath $(TOP_TILE_MODEL))
TOP_LATE_TIMING  = TILE_TIMING=$(abspath $(BUILD)/tile/views)

.PHONY: top-tile-model
top-tile-model: $(TOP_TILE_MODEL_STAMP) ## tile timing views from the tile's clock tree database, for the top's placement

$(TOP_TILE_MODEL_STAMP): $(TILE_CTS_STAMP)
	rm -rf $(TOP_TILE_MODEL) && mkdir -p $(TOP_TILE_MODEL)
	cp $(TILE_CTS_RESULTS)/4_cts.odb $(TOP_TILE_MODEL)/tile_cts.odb
	cp $(TILE_CTS_RESULTS)/4_cts.sdc $(TOP_TILE_MODEL)/tile_cts.sdc
	for corner in slow fast typical; do \
		TOP_TILE_MODEL=$(abspath $(TOP_TILE_MODEL)) $(MAKE) -j1 --no-print-directory -f $(FLOW_HOME)/Makefile \
			DESIGN_CONFIG=flow/tile/config.mk WORK_HOME=$(abspath $(TOP_TILE_MODEL))/work \
			BUILD_DIR=$(abspath $(BUILD)) NUM_CORES=1 CORNERS=$$corner \
			run RUN_SCRIPT=$(abspath flow/top/tile_model.tcl) RUN_LOG_NAME_STEM=model_$$corner \
			> $(TOP_TILE_MODEL)/$$corner.log 2>&1 || { tail -20 $(TOP_TILE_MODEL)/$$corner.log; exit 1; }; \
	done
	test -s $(TOP_TILE_MODEL)/tau_tile_slow.lib
	test -s $(TOP_TILE_MODEL)/tau_tile_fast.lib
	touch $@

# Stages
# The synthesis step writes its database against a tile Liberty view. Where none exists yet
# (make signoff from an empty folder, with the tile just past its clock tree), the placed
# tile's abstract is written for it; its timing does not enter the database.
$(TOP_PNR_SYNTH_STAMP):
	rm -f $(TOP_PNR_STAMPS)/*
	$(TOP_PNR_ORFS) do-yosys-canonicalize do-yosys
	scripts/order_buffers.py $(TOP_PNR_RESULTS)/1_2_yosys.v
	ls $(BUILD)/tile/views/tau_tile_slow.lib $(TOP_TILE_MODEL)/tau_tile_slow.lib $(TILE_ABSTRACT)/tau_tile_slow.lib \
		2>/dev/null | grep -q . || $(MAKE) --no-print-directory tile-abstract
	$(TOP_PNR_ORFS) do-1_synth
	cp $(TOP_PNR_RESULTS)/1_2_yosys.v $(TOP_PNR_BUILD)/synth.v
	mkdir -p $(@D) && touch $@

$(TOP_PNR_FLOORPLAN_STAMP): $(TOP_PNR_SYNTH_STAMP) | $(TOP_TILE_MODEL_STAMP)
	rm -f $(TOP_PNR_STAMPS)/floorplan-* $(TOP_PNR_STAMPS)/place-*
	$(TOP_PNR_ORFS) $(TOP_EARLY_TIMING) do-floorplan
	touch $@

$(TOP_PNR_PLACE_STAMP): $(TOP_PNR_FLOORPLAN_STAMP) | $(TOP_TILE_MODEL_STAMP)
	rm -f $(TOP_PNR_STAMPS)/place-*
	$(TOP_PNR_ORFS) $(TOP_EARLY_TIMING) do-place
	$(TOP_PNR_ORFS) $(TOP_EARLY_TIMING) run RUN_SCRIPT=$(abspath flow/top/place_report.tcl) > $(TOP_PNR_REPORTS)/place_timing.log 2>&1 \
		|| { tail -20 $(TOP_PNR_REPORTS)/place_timing.log; exit 1; }
	cp $(TOP_PNR_RESULTS)/3_place.odb $(TOP_PNR_BUILD)/placed.odb
	touch $@

# Each later stage starts from the database that the one before saved.
$(TOP_PNR_CTS_STAMP): $(TOP_PNR_PLACE_STAMP) | $(TILE_VIEWS_STAMP)
	rm -f $(TOP_PNR_STAMPS)/cts-* $(TOP_PNR_STAMPS)/route-* $(TOP_PNR_STAMPS)/eco-* $(TOP_PNR_STAMPS)/final-*
	$(TOP_PNR_ORFS) $(TOP_LATE_TIMING) do-4_1_cts do-4_cts
	touch $@

# Global route alone, to judge a change before the detailed route
.PHONY: top-global-route
top-global-route: $(TOP_PNR_CTS_STAMP) ## global route with its repair, without the detailed route
	$(TOP_PNR_ORFS_LATE) run RUN_SCRIPT=$(abspath flow/top/global_route.tcl) RUN_LOG_NAME_STEM=5_1_grt

$(TOP_PNR_ROUTE_STAMP): $(TOP_PNR_CTS_STAMP)
	rm -f $(TOP_PNR_STAMPS)/route-* $(TOP_PNR_STAMPS)/eco-* $(TOP_PNR_STAMPS)/final-*
	$(TOP_PNR_ORFS_LATE) run RUN_SCRIPT=$(abspath flow/top/global_route.tcl) RUN_LOG_NAME_STEM=5_1_grt
	$(TOP_PNR_ORFS_LATE) do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc
	cp $(TOP_PNR_RESULTS)/5_route.odb $(TOP_PNR_RESULTS)/5_route_routed.odb
	touch $@

# ECO on the routed top
# A clock ECO comes first: stages of clock buffers in front of early sinks and early tile
# clock pins (flow/top/eco_clock_plan.tcl), routed as the cell ECO is, into
# 5_route_clocked.odb; its plan is kept as 5_route_clock_cells.tcl. The ECO's sessions read
# the mode SDC as resolved on extracted wires (flow/top/eco_sdc.tcl), before the clock ECO
# and after it, and at the end it is resolved on the final wires into 5_route.sdc, since
# its port budgets count from the register nearest the mean clock arrival.
# The tile's ECO scripts serve the top with the top's settings (flow/top/eco.mk): threshold
# swaps on extracted wires, then a cell ECO (delay cells for hold, buffers on wide nets;
# flow/top/eco_route_plan.tcl adds the band registers fed from tiles) with its own
# incremental route, then swaps again on the routed result (mk/eco.mk). A second round of
# the same plan, route and swaps follows on that result (its first plan is kept as
# 5_route_eco_cells_1.tcl): in release-008 the first round's route took nets that it
# touched in the crowded east of the band on long detours, and sign-off read 4 slew pins
# over the limit on nets that the plan had left under its target or had just mended.
# The route keeps the reserved M7 tracks blocked as the route stage does
# (flow/top/eco_route.tcl).
TOP_ECO_RUN = $(TOP_ECO_ENV) $(TOP_PNR_ORFS_LATE) run

$(TOP_PNR_ECO_STAMP): $(TOP_PNR_ROUTE_STAMP)
	rm -f $(TOP_PNR_STAMPS)/eco-* $(TOP_PNR_STAMPS)/final-*
	rm -f $(TOP_PNR_RESULTS)/5_route_clocked.odb $(TOP_PNR_RESULTS)/5_route_clock_cells.tcl \
		$(TOP_PNR_RESULTS)/5_route_eco.sdc
	$(call eco_step,$(TOP_ECO_RUN),$(TOP_PNR_BUILD),TOP_ECO_SDC_INPUT=5_route_routed.odb TOP_ECO_SDC_OUTPUT=5_route_eco.sdc,flow/top/eco_sdc.tcl,5_4_eco_sdc_routed,eco_sdc_1)
	$(call eco_step,$(TOP_ECO_RUN),$(TOP_PNR_BUILD),TILE_ECO_INPUT=5_route_routed.odb,flow/top/eco_clock_plan.tcl,5_4_clock_plan,clock_plan)
	$(call eco_route_attempts,$(TOP_ECO_RUN),$(TOP_PNR_BUILD),$(TOP_PNR_RESULTS),flow/top/eco_route.tcl,5_route_routed.odb,5_route_clocked.odb,clock_route,5_4_clock_route)
	cp $(TOP_PNR_RESULTS)/5_route_eco_cells.tcl $(TOP_PNR_RESULTS)/5_route_clock_cells.tcl
	$(call eco_step,$(TOP_ECO_RUN),$(TOP_PNR_BUILD),TOP_ECO_SDC_INPUT=5_route_clocked.odb TOP_ECO_SDC_OUTPUT=5_route_eco.sdc,flow/top/eco_sdc.tcl,5_4_eco_sdc_clocked,eco_sdc_2)
	$(call eco_stage_recipe,$(TOP_ECO_RUN),$(TOP_PNR_BUILD),$(TOP_PNR_RESULTS),flow/top/eco_route.tcl,flow/top/eco_route_plan.tcl,5_route_clocked.odb)
	cp $(TOP_PNR_RESULTS)/5_route_eco_cells.tcl $(TOP_PNR_RESULTS)/5_route_eco_cells_1.tcl
	$(call eco_step,$(TOP_ECO_RUN),$(TOP_PNR_BUILD),TILE_ECO_INPUT=5_route.odb TOP_ECO_SIZE_MARGIN=$(TOP_ECO_LAST_SIZE_MARGIN),flow/top/eco_route_plan.tcl,5_11_eco_plan,eco_plan_2)
	$(call eco_route_attempts,$(TOP_ECO_RUN),$(TOP_PNR_BUILD),$(TOP_PNR_RESULTS),flow/top/eco_route.tcl,5_route.odb,5_route_eco_routed_2.odb,eco_route_round_2,5_12_eco_route)
	$(call eco_step,$(TOP_ECO_RUN),$(TOP_PNR_BUILD),TILE_ECO_INPUT=5_route_eco_routed_2.odb TILE_ECO_SWAPS=5_route_eco_swaps_3.tcl TILE_ECO_OUTPUT=5_route.odb,flow/tile/eco.tcl,5_13_eco,eco_3)
	$(call eco_step,$(TOP_ECO_RUN),$(TOP_PNR_BUILD),TILE_ECO_INPUT=5_route_eco_routed_2.odb TILE_ECO_SWAPS=5_route_eco_swaps_3.tcl TILE_ECO_OUTPUT=5_route.odb,flow/tile/eco_apply.tcl,5_14_eco_apply,eco_apply_3)
	$(call eco_step,$(TOP_ECO_RUN),$(TOP_PNR_BUILD),TOP_ECO_SDC_INPUT=5_route.odb TOP_ECO_SDC_OUTPUT=5_route.sdc,flow/top/eco_sdc.tcl,5_10_eco_sdc,eco_sdc_3)
	touch $@

$(TOP_PNR_FINAL_STAMP): $(TOP_PNR_ECO_STAMP)
	rm -f $(TOP_PNR_STAMPS)/final-*
	$(TOP_PNR_ORFS_LATE) do-6_1_fill do-6_1_fill.sdc do-6_final.sdc do-6_report
	touch $@

# Early sign-off
# The top is not placed in CI, so its constraints are judged on the synthesized netlist.
top-early: $(TOP_PNR_SYNTH_STAMP) ## signoff --early on the top's synthesized netlist
	signoff run signoff/tau_top.toml --early $(TOP_PNR_BUILD)/synth.v
