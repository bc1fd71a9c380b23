# Synthesis and corners, shared by tile and top

TAU_COMMON_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
export TAU_COMMON_DIR

# Corners
# The platform maps and repairs at the fast corner unless told otherwise.
export CORNER         = WC
export CORNERS        = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES)

# Cell mix
# LVT comes first, so flops and clock buffers are LVT. SLVT is only taken
# where ABC needs it, and the share is checked against 35%.
export ASAP7_USE_VT = LVT RVT SLVT

# Mapping
# The stock full and half adder map gives slow carry chains at this period.
export ADDER_MAP_FILE =
export SYNTH_ARGS     = -noabc

# Kit clock gate and register names
export SYNTH_CANONICALIZE_TCL = $(TAU_COMMON_DIR)/synth_canonicalize.tcl

# Yosys on one thread
# With its own thread pool it numbered the buffers of pass-through wires differently from
# run to run, and placement then differed between rebuilds (tile-014).
export YOSYS_MAX_THREADS = 1

# No source locations in the netlist, so that it does not depend on the checkout's path
export SYNTH_REPEATABLE_BUILD = 1
