# tau_top from the clock tree to GDS

# Tile timing
# mk/top.mk hands every stage its tile views by name: views written from the tile's clock
# tree database (make top-tile-model) up to placement, the routed views from the clock tree
# on. The placed abstract has an unbuffered clock net of 702 ps and registers clocked at the
# pin, which would put the top's repair against the wrong tile. The default below serves a
# direct call of the flow.
TILE_TIMING ?= $(patsubst %/tau_tile_slow.lib,%,$(firstword $(wildcard \
                 $(BUILD_DIR)/tile/views/tau_tile_slow.lib \
                 $(BUILD_DIR)/top/tile_model/tau_tile_slow.lib \
                 $(TILE_ABSTRACT)/tau_tile_slow.lib)))
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(SRAM_LIB) $(TILE_TIMING)/tau_tile_slow.lib
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(SRAM_LIB) $(TILE_TIMING)/tau_tile_fast.lib
export TOP_TILE_LIBERTY = $(TILE_TIMING)/tau_tile_slow.lib

# Clock tree
# clock_prepare.tcl splits the clock gates whose registers lie too far apart
# (gate_split.tcl), builds the trunk and the four column branches and hands the tree builder
# the branch, gated and hclk nets by name. Timing repair moves into POST_CTS_TCL, after the
# SDC is read again with the tree built. The tree gets no non-default rule, because repair
# after it stopped on ODB-0445 with one.
export PRE_CTS_TCL  = $(TOP_FLOW)/clock_prepare.tcl
export POST_CTS_TCL = $(TOP_FLOW)/clock_repair.tcl
export TOP_FUNC_SDC = $(PROJECT_DIR)/constraints/tau_top_func.sdc
export SKIP_CTS_REPAIR_TIMING = 1
export CTS_ARGS = -sink_clustering_enable -repair_clock_nets -apply_ndr none -balance_levels \
                  -sink_clustering_size 20 -sink_clustering_max_diameter 40 \
                  -root_buf BUFx12_ASAP7_75t_L -buf_list "BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L"
export SETUP_SLACK_MARGIN = 0
export HOLD_SLACK_MARGIN  = 10
export TOP_SETUP_REPAIR_MOVES = 60

# A gate gets clones until each of its register groups spans at most this many um. The
# margin under the specification's 50 um is for registers that repair and legalization
# still move after the split.
export TOP_GATE_SPAN = 40

# Global routing
# flow/top/global_route.tcl replaces the stock step and repairs slew, capacitance, long wires,
# setup and hold on global-route parasitics, since the placement estimates miss the band's
# detours. Extra congestion iterations cost over two minutes each here. Five left 41
# overflows on the tree's database of top-029, and the detailed route now starts only with
# none left (flow/top/global_route.tcl), so up to fifteen are allowed; the router stops at
# the first iteration without overflow.
export TOP_GRT_SLEW_MARGIN  = 10
export TOP_GRT_CAP_MARGIN   = 10
export TOP_GRT_REPAIR_TNS   = 100
export TOP_GRT_SETUP_PASSES = 100
export PRE_GLOBAL_ROUTE_TCL    = $(TOP_FLOW)/route_prepare.tcl
export TOP_GLOBAL_ROUTE_ITERATIONS = 15
export SKIP_INCREMENTAL_REPAIR = 1
export PRE_DETAIL_ROUTE_TCL    = $(TOP_FLOW)/route_reserve.tcl
export POST_DETAIL_ROUTE_TCL   = $(TOP_FLOW)/route_release.tcl

# Final views
# The tile's GDS is merged once the tile is routed. Until then its cell stays empty in the
# GDS, like the fakeregfile macros, which ship no layout.
TILE_GDS = $(firstword $(wildcard $(BUILD_DIR)/tile/views/tau_tile.gds \
                                  $(BUILD_DIR)/tile/results/asap7/tau_tile/base/6_final.gds))
ifneq ($(TILE_GDS),)
export ADDITIONAL_GDS  = $(TILE_GDS)
export GDS_ALLOW_EMPTY = fakeregfile.*
else
export GDS_ALLOW_EMPTY = fakeregfile.*|tau_tile
endif

# Reports
# The final report reads the extracted parasitics once more for each corner, since the stock
# report reads them once, which left fast-corner hold a few picoseconds off sign-off's.
export POST_FINAL_REPORT_TCL = $(TOP_FLOW)/final_report.tcl

# The static drop is judged by sign-off from the real feed points, so the final report
# leaves out its own analysis of the whole grid.
export PWR_NETS_VOLTAGES =
export GND_NETS_VOLTAGES =

# The metrics report of each stage took 5 to 11 minutes here, longer than its stage. The
# figures of the final database come from sign-off instead.
export SKIP_REPORT_METRICS = 1

# Detailed routing
# The first iterations do most of the work. Past 12 the router only trades a few markers
# back and forth, and those are left for the report.
export DETAILED_ROUTE_END_ITERATION = 12
