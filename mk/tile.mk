# tau_tile: synthesis to GDS, views, sign-off and CI

include flow/common/dont_use.mk
include flow/tile/eco.mk

FLOW_HOME    ?= /opt/orfs/flow
TILE_BUILD   := $(BUILD)/tile
TILE_RESULTS := $(TILE_BUILD)/results/asap7/tau_tile/base
TILE_LOGS    := $(TILE_BUILD)/logs/asap7/tau_tile/base
TILE_REPORTS := $(TILE_BUILD)/reports/asap7/tau_tile/base
TILE_STAMPS  := $(TILE_BUILD)/stamps

# Fixed thread counts, so that every stage repeats exactly
# Four threads up to placement and eight from the clock tree on. Both counts are stage
# inputs. The flow's stage goals carry no order of their own, so they run one at a time
# even under a parallel make (a parallel run once read 1_2_yosys.v before it was written).
TILE_THREADS      := 4
TILE_LATE_THREADS := 8
TILE_ORFS = $(MAKE) -j1 --no-print-directory -f $(FLOW_HOME)/Makefile \
	DESIGN_CONFIG=flow/tile/config.mk WORK_HOME=$(abspath $(TILE_BUILD)) \
	NUM_CORES=$(TILE_THREADS) DONT_USE_CELLS='$(TAU_DONT_USE_CELLS)'
TILE_ORFS_LATE = $(subst NUM_CORES=$(TILE_THREADS),NUM_CORES=$(TILE_LATE_THREADS),$(TILE_ORFS))

# Stage inputs
# A stage is redone when the content of its inputs, or of an earlier stage's
# inputs, changes. Each stamp is named by that hash.
TILE_RTL := rtl/common/tau_clock_gate.v $(sort $(wildcard rtl/tile/*.v)) rtl/tau_tile.v
TILE_SYNTH_INPUTS := $(TILE_RTL) flow/tile/config.mk flow/common/synth.mk \
	flow/common/synth_canonicalize.tcl flow/common/tau_clock_gate.v \
	flow/common/dont_use.mk constraints/tau_tile_func.sdc constraints/tau_tile_flow.sdc \
	scripts/order_buffers.py
TILE_FLOORPLAN_INPUTS := flow/tile/floorplan.tcl flow/tile/pins.tcl flow/tile/pdn.tcl \
	flow/tile/pdn_check.tcl flow/common/scan_replace.tcl flow/tile/parasitics.tcl
TILE_GLOBAL_INPUTS := flow/common/scan_stitch.tcl flow/tile/global_place_post.tcl
TILE_PLACE_INPUTS := flow/tile/place_report.tcl
TILE_CTS_INPUTS := flow/tile/backend.mk flow/tile/cts_repair.tcl \
	flow/tile/summary.tcl
TILE_GRT_INPUTS := flow/tile/route_layers.tcl flow/tile/route_report.tcl
TILE_ROUTE_INPUTS :=
TILE_ECO_INPUTS := flow/tile/eco.tcl flow/tile/eco_apply.tcl flow/tile/eco_route_plan.tcl \
	flow/tile/eco_route.tcl flow/tile/eco.mk
TILE_FINAL_INPUTS := flow/tile/final_report.tcl flow/tile/scan_trace.tcl
TILE_VIEWS_INPUTS := flow/tile/views.tcl constraints/tau_tile_func.sdc constraints/tau_tile_shift.sdc

tile_hash = $(firstword $(shell (echo $(1); cat $(2)) | sha256sum))
TILE_SYNTH_HASH     := $(call tile_hash,synth,$(TILE_SYNTH_INPUTS))
TILE_FLOORPLAN_HASH := $(call tile_hash,$(TILE_SYNTH_HASH) $(TILE_THREADS),$(TILE_FLOORPLAN_INPUTS))
TILE_GLOBAL_HASH    := $(call tile_hash,$(TILE_FLOORPLAN_HASH),$(TILE_GLOBAL_INPUTS))
TILE_PLACE_HASH     := $(call tile_hash,$(TILE_GLOBAL_HASH),$(TILE_PLACE_INPUTS))
TILE_CTS_HASH       := $(call tile_hash,$(TILE_PLACE_HASH) $(TILE_LATE_THREADS),$(TILE_CTS_INPUTS))
TILE_GRT_HASH       := $(call tile_hash,$(TILE_CTS_HASH),$(TILE_GRT_INPUTS))
TILE_ROUTE_HASH     := $(call tile_hash,$(TILE_GRT_HASH),$(TILE_ROUTE_INPUTS))
TILE_ECO_HASH       := $(call tile_hash,$(TILE_ROUTE_HASH),$(TILE_ECO_INPUTS))
TILE_FINAL_HASH     := $(call tile_hash,$(TILE_ECO_HASH),$(TILE_FINAL_INPUTS))
TILE_GDS_HASH       := $(call tile_hash,$(TILE_FINAL_HASH),)
TILE_VIEWS_HASH     := $(call tile_hash,$(TILE_FINAL_HASH),$(TILE_VIEWS_INPUTS))

TILE_SYNTH_STAMP     := $(TILE_STAMPS)/synth-$(TILE_SYNTH_HASH)
TILE_FLOORPLAN_STAMP := $(TILE_STAMPS)/floorplan-$(TILE_FLOORPLAN_HASH)
TILE_GLOBAL_STAMP    := $(TILE_STAMPS)/global-$(TILE_GLOBAL_HASH)
TILE_PLACE_STAMP     := $(TILE_STAMPS)/place-$(TILE_PLACE_HASH)
TILE_CTS_STAMP       := $(TILE_STAMPS)/cts-$(TILE_CTS_HASH)
TILE_GRT_STAMP       := $(TILE_STAMPS)/grt-$(TILE_GRT_HASH)
TILE_ROUTE_STAMP     := $(TILE_STAMPS)/route-$(TILE_ROUTE_HASH)
TILE_ECO_STAMP       := $(TILE_STAMPS)/eco-$(TILE_ECO_HASH)
TILE_FINAL_STAMP     := $(TILE_STAMPS)/final-$(TILE_FINAL_HASH)
TILE_GDS_STAMP       := $(TILE_STAMPS)/gds-$(TILE_GDS_HASH)
TILE_VIEWS_STAMP     := $(TILE_STAMPS)/views-$(TILE_VIEWS_HASH)

.PHONY: tile-synth tile-floorplan tile-global tile-place tile-abstract tile-early tile-ci tile-check tile-check-bad
.PHONY: tile-cts tile-grt tile-route tile-eco tile-final tile-gds tile-views tile-picture tile-signoff

tile-synth: $(TILE_SYNTH_STAMP) ## synthesize tau_tile
tile-floorplan: $(TILE_FLOORPLAN_STAMP) ## outline, pins, scan swap, taps and power grid
tile-global: $(TILE_GLOBAL_STAMP) ## global placement of tau_tile
tile-place: $(TILE_PLACE_STAMP) ## resize and detailed placement, with the timing report
tile-cts: $(TILE_CTS_STAMP) ## clock tree, then setup and hold repair on the tree
tile-grt: $(TILE_GRT_STAMP) ## global route with repair and the congestion summary
tile-route: $(TILE_ROUTE_STAMP) ## detailed route and filler cells
tile-eco: $(TILE_ECO_STAMP) ## threshold swaps on the routed database for the last slew and hold misses
tile-final: $(TILE_FINAL_STAMP) ## final database, extraction and report at both corners
tile-gds: $(TILE_GDS_STAMP) ## GDS of the routed tile
tile-views: $(TILE_VIEWS_STAMP) ## LEF, Liberty per corner, netlist, SPEF, SDC and GDS for the top

# Stages
$(TILE_SYNTH_STAMP):
	rm -f $(TILE_STAMPS)/*
	$(TILE_ORFS) do-yosys-canonicalize do-yosys
	scripts/order_buffers.py $(TILE_RESULTS)/1_2_yosys.v
	$(TILE_ORFS) do-1_synth
	mkdir -p $(@D) && touch $@

$(TILE_FLOORPLAN_STAMP): $(TILE_SYNTH_STAMP)
	rm -f $(TILE_STAMPS)/floorplan-* $(TILE_STAMPS)/global-* $(TILE_STAMPS)/place-* $(TILE_LATE_STAMPS)
	$(TILE_ORFS) do-floorplan
	touch $@

$(TILE_GLOBAL_STAMP): $(TILE_FLOORPLAN_STAMP)
	rm -f $(TILE_STAMPS)/global-* $(TILE_STAMPS)/place-* $(TILE_LATE_STAMPS)
	$(TILE_ORFS) do-3_1_place_gp_skip_io do-3_2_place_iop do-3_3_place_gp
	touch $@

$(TILE_PLACE_STAMP): $(TILE_GLOBAL_STAMP)
	rm -f $(TILE_STAMPS)/place-* $(TILE_LATE_STAMPS)
	$(TILE_ORFS) do-3_4_place_resized do-3_5_place_dp do-3_place do-3_place.sdc
	touch $@

TILE_LATE_STAMPS = $(foreach stage,cts grt route eco final gds views,$(TILE_STAMPS)/$(stage)-*)

$(TILE_CTS_STAMP): $(TILE_PLACE_STAMP)
	rm -f $(TILE_LATE_STAMPS)
	$(TILE_ORFS_LATE) do-4_1_cts do-4_cts
	touch $@

$(TILE_GRT_STAMP): $(TILE_CTS_STAMP)
	rm -f $(filter-out $(TILE_STAMPS)/cts-*,$(TILE_LATE_STAMPS))
	$(TILE_ORFS_LATE) do-5_1_grt
	touch $@

$(TILE_ROUTE_STAMP): $(TILE_GRT_STAMP)
	rm -f $(TILE_STAMPS)/route-* $(TILE_STAMPS)/eco-* $(TILE_STAMPS)/final-* $(TILE_STAMPS)/gds-* $(TILE_STAMPS)/views-*
	$(TILE_ORFS_LATE) do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc
	cp $(TILE_RESULTS)/5_route.odb $(TILE_RESULTS)/5_route_routed.odb
	touch $@

# The ECO reads the copy that detailed routing left and writes 5_route.odb in
# three steps: threshold swaps on the routed tile (5_route_swapped.odb), the
# cell ECO with its routing (5_route_eco_routed.odb), and swaps again. When the
# ECO route stops with DRT-1231, the pins it names go into
# 5_route_eco_access.txt, and the route starts again from the swapped tile with
# those pins' nets unrouted as well, at most three attempts in all.
TILE_ECO_RUN = $(TILE_ORFS_LATE) run

$(TILE_ECO_STAMP): $(TILE_ROUTE_STAMP)
	rm -f $(TILE_STAMPS)/eco-* $(TILE_STAMPS)/final-* $(TILE_STAMPS)/gds-* $(TILE_STAMPS)/views-*
	$(call eco_stage_recipe,$(TILE_ECO_RUN),$(TILE_BUILD),$(TILE_RESULTS),flow/tile/eco_route.tcl,flow/tile/eco_route_plan.tcl)
	touch $@

$(TILE_FINAL_STAMP): $(TILE_ECO_STAMP)
	rm -f $(TILE_STAMPS)/final-* $(TILE_STAMPS)/gds-* $(TILE_STAMPS)/views-*
	$(TILE_ORFS_LATE) do-6_1_fill do-6_1_fill.sdc do-6_final.sdc do-6_report
	touch $@

$(TILE_GDS_STAMP): $(TILE_FINAL_STAMP)
	rm -f $(TILE_STAMPS)/gds-*
	$(TILE_ORFS_LATE) do-gds
	test -s $(TILE_RESULTS)/6_final.gds
	touch $@

# Views
# Each Liberty view is written in a session with its corner alone.
TILE_VIEWS := $(TILE_BUILD)/views

$(TILE_VIEWS_STAMP): $(TILE_FINAL_STAMP) $(TILE_GDS_STAMP)
	rm -f $(TILE_STAMPS)/views-*
	rm -rf $(TILE_VIEWS) && mkdir -p $(TILE_VIEWS)
	for corner in slow fast typical; do \
		TILE_VIEWS=$(abspath $(TILE_VIEWS)) $(TILE_ORFS_LATE) run CORNERS=$$corner \
			RUN_SCRIPT=$(abspath flow/tile/views.tcl) RUN_LOG_NAME_STEM=views_$$corner \
			> $(TILE_VIEWS)/$$corner.log 2>&1 || { tail -20 $(TILE_VIEWS)/$$corner.log; exit 1; }; \
		test -s $(TILE_VIEWS)/tau_tile_$$corner.lib; \
	done
	test -s $(TILE_VIEWS)/tau_tile.lef
	cp $(TILE_RESULTS)/6_final.v $(TILE_VIEWS)/tau_tile.v
	cp $(TILE_RESULTS)/6_final.spef $(TILE_VIEWS)/tau_tile.spef
	cp $(TILE_RESULTS)/6_final.gds $(TILE_VIEWS)/tau_tile.gds
	cp constraints/tau_tile_func.sdc constraints/tau_tile_shift.sdc $(TILE_VIEWS)/
	cp $(TILE_RESULTS)/scan_chains.txt $(TILE_VIEWS)/
	touch $@

# Layout picture from the final DEF, routing layers only
TILE_LEF_DIR := $(FLOW_HOME)/platforms/asap7/lef

tile-picture: $(TILE_FINAL_STAMP) ## PNG of the routed tile in build/tile
	klayout -zz -rd def=$(TILE_RESULTS)/6_final.def -rd png=$(abspath $(TILE_BUILD))/tau_tile.png \
		-rd lefs="$(TILE_LEF_DIR)/asap7_tech_1x_201209.lef $(foreach vt,L R SL,$(TILE_LEF_DIR)/asap7sc7p5t_28_$(vt)_1x_220121a.lef)" \
		-r flow/tile/picture.py
	test -s $(TILE_BUILD)/tau_tile.png

# Full sign-off of the routed tile
tile-signoff: $(TILE_GDS_STAMP) ## every sign-off check on the final tile
	signoff run signoff/tau_tile.toml -j 5

# Abstract for the top
# One session a corner: with both loaded, the fast view would get the slow
# corner's clock-to-output.
TILE_ABSTRACT := $(TILE_BUILD)/abstract

tile-abstract: $(TILE_PLACE_STAMP) ## LEF and Liberty per corner of the placed tile, for the top
	mkdir -p $(TILE_ABSTRACT)
	for corner in slow fast typical; do \
		TILE_ODB=$(TILE_RESULTS)/3_place.odb TILE_CORNER=$$corner TILE_ABSTRACT=$(TILE_ABSTRACT) \
		$(TILE_ORFS) run CORNERS=$$corner RUN_SCRIPT=$(abspath flow/tile/abstract.tcl) \
			> $(TILE_ABSTRACT)/$$corner.log 2>&1 || { tail -20 $(TILE_ABSTRACT)/$$corner.log; exit 1; }; \
	done
	test -s $(TILE_ABSTRACT)/tau_tile.lef
	test -s $(TILE_ABSTRACT)/tau_tile_slow.lib
	test -s $(TILE_ABSTRACT)/tau_tile_fast.lib
	test -s $(TILE_ABSTRACT)/tau_tile_typical.lib

# Early sign-off on the placed database
tile-early: $(TILE_PLACE_STAMP) ## signoff --early on the placed tile
	signoff run signoff/tau_tile.toml -j 4 --early $(TILE_RESULTS)/3_place.odb

# Floorplan and scan targets on the placed tile
tile-check: $(TILE_GLOBAL_STAMP) ## floorplan, pin, layer and scan targets on the placed tile
	scripts/check_floorplan.sh tile $(TILE_RESULTS)/3_3_place_gp.odb flow/tile/config.mk

# The check must refuse a copy of the settings with the wrong top layer, and a
# database with one pin moved to the east edge.
TILE_BAD := $(TILE_BUILD)/bad

tile-check-bad: $(TILE_GLOBAL_STAMP) ## the floorplan check fails on two broken inputs
	mkdir -p $(TILE_BAD)
	sed 's/^export MAX_ROUTING_LAYER *= *M6/export MAX_ROUTING_LAYER = M7/' flow/tile/config.mk \
		> $(TILE_BAD)/config.mk
	! grep -q 'MAX_ROUTING_LAYER *= *M6' $(TILE_BAD)/config.mk
	if scripts/check_floorplan.sh tile $(TILE_RESULTS)/3_3_place_gp.odb $(TILE_BAD)/config.mk \
		> $(TILE_BAD)/layer.log 2>&1; then \
		echo "check_floorplan passed a top layer of M7"; exit 1; fi
	grep -q 'FAIL.*layer' $(TILE_BAD)/layer.log
	MOVE_PIN_FROM=$(TILE_RESULTS)/3_3_place_gp.odb MOVE_PIN_TO=$(TILE_BAD)/east_pin.odb \
		openroad -no_splash -no_init -exit -threads 1 flow/tile/move_pin.tcl > $(TILE_BAD)/move.log 2>&1
	if scripts/check_floorplan.sh tile $(TILE_BAD)/east_pin.odb flow/tile/config.mk \
		> $(TILE_BAD)/pin.log 2>&1; then \
		echo "check_floorplan passed a pin on the east edge"; exit 1; fi
	grep -q 'FAIL.*edge' $(TILE_BAD)/pin.log
	@echo "check_floorplan refused both broken inputs"

# CI: through global placement, then the tool messages, the floorplan check
# and early sign-off. A missing log fails like a bad one.
TILE_CI_LOGS := 1_synth 2_1_floorplan 2_2_floorplan_macro 2_3_floorplan_tapcell \
	2_4_floorplan_pdn 3_1_place_gp_skip_io 3_2_place_iop 3_3_place_gp

tile-ci: $(TILE_GLOBAL_STAMP) ## CI flow of the tile, through global placement
	for log in $(TILE_CI_LOGS); do \
		test -s $(TILE_LOGS)/$$log.log || { echo "tile-ci: no log $$log"; exit 1; }; done
	! grep -H 'STA-03[0-9][0-9]\].* not found' $(TILE_LOGS)/1_synth.log
	! grep -H 'unconstrained endpoint\|missing set_\(in\|out\)put_delay' $(TILE_LOGS)/2_1_floorplan.log
	! grep -H '\[ERROR\|\[WARNING \(MPL\|TAP\|DPL\)-\|[Mm]acro.*\(overlap\|outside\|illegal\)' \
		$(TILE_CI_LOGS:%=$(TILE_LOGS)/%.log)
	test $$(grep -c 'PSM-0040\] All shapes on net V\(DD\|SS\) are connected' \
		$(TILE_LOGS)/2_4_floorplan_pdn.log) -eq 2
	scripts/check_floorplan.sh tile $(TILE_RESULTS)/3_3_place_gp.odb flow/tile/config.mk
	signoff run signoff/tau_tile.toml -j 4 --early $(TILE_RESULTS)/3_3_place_gp.odb
