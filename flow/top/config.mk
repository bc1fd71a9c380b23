# tau_top: the band with eight tau_tile instances and 14 SRAM macros

export DESIGN_NAME     = tau_top
export DESIGN_NICKNAME = tau_top
export PLATFORM        = asap7

PROJECT_DIR := $(abspath $(dir $(DESIGN_CONFIG))/../..)
TOP_FLOW    := $(PROJECT_DIR)/flow/top
BUILD_DIR   ?= $(PROJECT_DIR)/build

# Sources
# The tile is a black box here. Its RTL gives the ports where no abstract exists yet (as in
# CI, which only synthesizes the top), and its Liberty takes over once it does.
# TOP_RTL can point at an exported copy of a commit, so that a run does not pick up edits
# that are still in the working tree. By default the sources are named from the checkout's
# root, as the tile's are, so that the netlist does not depend on where the checkout is.
TOP_RTL     ?= rtl
TOP_VERILOG ?= $(sort $(wildcard $(TOP_RTL)/common/*.v)) \
               $(sort $(wildcard $(TOP_RTL)/top/*.v)) \
               $(TOP_RTL)/tau_top.v \
               $(sort $(wildcard $(TOP_RTL)/tile/*.v)) \
               $(TOP_RTL)/tau_tile.v
export VERILOG_FILES    = $(TOP_VERILOG)
export SYNTH_BLACKBOXES = tau_tile
export SDC_FILE         = $(PROJECT_DIR)/constraints/tau_top_func.sdc

# Macros
# The tile's routed views are taken once they exist, then its placed abstract, then a stand-in
# with the same ports and outline in build/top/stub. All three share the outline and pins.
TILE_ABSTRACT ?= $(patsubst %/tau_tile.lef,%,$(firstword $(wildcard \
                   $(BUILD_DIR)/tile/views/tau_tile.lef \
                   $(BUILD_DIR)/tile/abstract/tau_tile.lef $(BUILD_DIR)/top/stub/tau_tile.lef)))
SRAM_LIB       = $(PLATFORM_DIR)/lib/NLDM/fakeregfile_128x64.lib
export GDS_ALLOW_EMPTY = fakeregfile.*

# Synthesis
include $(PROJECT_DIR)/flow/common/synth.mk
export CORNER = WC

# The SRAM has a typical view only, which serves both corners.
export ADDITIONAL_LEFS = $(PLATFORM_DIR)/lef/fakeregfile_128x64.lef
export ADDITIONAL_LIBS = $(SRAM_LIB)
export SLOW_LIB_FILES += $(SRAM_LIB)
export FAST_LIB_FILES += $(SRAM_LIB)
ifneq ($(TILE_ABSTRACT),)
export ADDITIONAL_LEFS += $(TILE_ABSTRACT)/tau_tile.lef
export ADDITIONAL_LIBS += $(TILE_ABSTRACT)/tau_tile_slow.lib
export SLOW_LIB_FILES  += $(TILE_ABSTRACT)/tau_tile_slow.lib
export FAST_LIB_FILES  += $(TILE_ABSTRACT)/tau_tile_fast.lib
endif

# Floorplan
# The platform sets MAKE_TRACKS after this file is read, which put stock M7 tracks on the
# reserved positions in every run up to top-007, so the own tracks are forced here.
override export MAKE_TRACKS = $(TOP_FLOW)/tracks.tcl
export PRE_FLOORPLAN_TCL = $(TOP_FLOW)/outline.tcl
export FOOTPRINT_TCL     = $(TOP_FLOW)/pins.tcl
export MACRO_PLACEMENT_TCL = $(TOP_FLOW)/macros.tcl
export MACRO_PLACE_HALO  = 2 2

# Every macro is fixed by macros.tcl before the macro placer runs, so the placer only checks
# the fit. Its default utilization counts the tiles, which fill 60% of the outline.
export RTLMP_ARGS = -halo_width 2 -halo_height 2 -target_util 0.9
export MACRO_ROWS_HALO_X = 2
export MACRO_ROWS_HALO_Y = 2
export POST_FLOORPLAN_TCL = $(TAU_COMMON_DIR)/scan_replace.tcl
export POST_TAPCELL_TCL  = $(TOP_FLOW)/ties.tcl
export PDN_TCL           = $(TOP_FLOW)/pdn.tcl
export TIE_SEPARATION    = 0

# Routing layers
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M7

# Placement
# The core chains run through the tiles, so the stitcher needs the tile's chain lengths.
export POST_GLOBAL_PLACE_TCL = $(TOP_FLOW)/scan_stitch.tcl
export TILE_SCAN_CHAINS     ?= $(BUILD_DIR)/tile/results/asap7/tau_tile/base/scan_chains.txt
export PRE_RESIZE_TCL       = $(TOP_FLOW)/scan_enable.tcl
export POST_RESIZE_TCL      = $(TOP_FLOW)/long_wires.tcl
export GPL_TIMING_DRIVEN    = 1
export GPL_ROUTABILITY_DRIVEN = 1
export DONT_BUFFER_PORTS    = 0

include $(TOP_FLOW)/place.mk
include $(TOP_FLOW)/backend.mk
