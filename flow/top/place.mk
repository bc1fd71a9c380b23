# tau_top settings of the floorplan and placement stages
# They stand apart from config.mk, an input of synthesis, so that a change here redoes the
# floorplan and the later stages only.

# Registers of the edge buffers and lane queues placed by script (east_stage.tcl): the gap
# after each stack of registers as a share of a register's width
export TOP_EDGE_SPACING  = 2.0
export TOP_QUEUE_SPACING = 1.6

# The east end's registers, fixed by east_stage.tcl, fill their rows to about half, and at
# a target of 0.45 the placer pushed the logic between them 100 um and more away (top-015).
export PLACE_DENSITY = 0.62

# Longest wire between repeaters after placement (um, long_wires.tcl)
export TOP_MAX_WIRE_LENGTH = 80
