# tau_tile, the hardened tile placed eight times by tau_top

export DESIGN_NAME     = tau_tile
export DESIGN_NICKNAME = tau_tile
export PLATFORM        = asap7

TAU_ROOT ?= $(abspath $(dir $(DESIGN_CONFIG))../..)
TILE_DIR := $(TAU_ROOT)/flow/tile

# The sources are named from the checkout's root, where make runs. Yosys puts the
# file name into the names of the cells and wires that it makes for operators,
# and with absolute names two checkouts synthesized different netlists.
export VERILOG_FILES = rtl/common/tau_clock_gate.v $(sort $(wildcard rtl/tile/*.v)) rtl/tau_tile.v
export TILE_CONSTRAINTS = $(TAU_ROOT)/constraints
export SDC_FILE      = $(TILE_CONSTRAINTS)/tau_tile_flow.sdc

# The flow unsets SDC_FILE after placement, so the hooks that read the
# constraints again take them from here.
export TILE_SDC      = $(SDC_FILE)

# The stock metric reports are not read, and each costs half a minute a stage
export SKIP_REPORT_METRICS = 1

# Synthesis
# ORFS takes ABC's period from a -period in SDC_FILE, which the flow SDC only
# sources, so it is read from the functional constraints here.
include $(TAU_ROOT)/flow/common/synth.mk
export ABC_CLOCK_PERIOD_IN_PS := $(shell sed -nE 's/^create_clock .*-period +([0-9.]+).*/\1/p' \
                                   $(TILE_CONSTRAINTS)/tau_tile_func.sdc | head -1)

# Floorplan
# The outline follows from the synthesized netlist (floorplan.tcl), and the
# pins are placed by pins.tcl, which the io placement step then leaves alone.
export PRE_FLOORPLAN_TCL  = $(TILE_DIR)/floorplan.tcl
export FOOTPRINT_TCL      = $(TILE_DIR)/pins.tcl
export POST_FLOORPLAN_TCL = $(TAU_COMMON_DIR)/scan_replace.tcl

export TILE_UTILIZATION   = 52
export TILE_CELL_AREA     = 0.15
export TILE_CORE_MARGIN   = 1.08

# Power grid
# The pin placer keeps M5 pins off the straps, so both read these.
export PDN_TCL             = $(TILE_DIR)/pdn.tcl
export POST_PDN_TCL        = $(TILE_DIR)/pdn_check.tcl
export TILE_M5_STRAP_WIDTH   = 0.12
export TILE_M5_STRAP_SPACING = 0.072
export TILE_M5_STRAP_PITCH   = 5.4
export TILE_M5_STRAP_OFFSET  = 0.300

# Routing layers
export MIN_ROUTING_LAYER     = M2
export MAX_ROUTING_LAYER     = M6
export MIN_CLK_ROUTING_LAYER = M4

# Wire estimates of every stage
export LAYER_PARASITICS_FILE = $(TILE_DIR)/parasitics.tcl

# Placement
export GPL_TIMING_DRIVEN      = 1
export GPL_ROUTABILITY_DRIVEN = 1
export PLACE_DENSITY          = 0.60
export TNS_END_PERCENT        = 100
export POST_DETAIL_PLACE_TCL  = $(TILE_DIR)/place_report.tcl

# Scan chains, stitched by location once the cells have their places
export POST_GLOBAL_PLACE_TCL  = $(TILE_DIR)/global_place_post.tcl
export SCAN_CHAINS            = 4

# Clock tree to GDS
include $(TILE_DIR)/backend.mk
