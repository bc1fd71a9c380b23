# tau_tile settings from the clock tree to GDS

# Clock tree
# Every level uses the SLVT BUFx12, so that branches through a clock gate and
# free branches are built from the same delays. Levels are balanced across
# the gates.
export CTS_ARGS = -sink_clustering_enable -repair_clock_nets -balance_levels \
                  -buf_list BUFx12_ASAP7_75t_SL -sink_clustering_size 20 \
                  -sink_clustering_max_diameter 40
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL           = $(TILE_DIR)/cts_repair.tcl

# Repair after the tree and at global route (ps)
# The hold margin covers the few ps that flat timing at the top loses against
# the tile alone.
export SETUP_SLACK_MARGIN = 5
export HOLD_SLACK_MARGIN  = 5

# Routed slew ran up to 24% above the placement estimate on one long net in
# tile-009, so repair_design after the tree aims 20% under the limit
# (cts_repair.tcl). Placement keeps the stock setting.
export TILE_SLEW_MARGIN = 20

# Scan feedthrough ports (cts_repair.tcl): hold target and setup floor (ps).
# tile-009 lost up to 15 ps of port hold between this estimate and the
# extracted parasitics.
export TILE_PORT_HOLD_MARGIN = 20
export TILE_PORT_SETUP_FLOOR = 50

# Global route
export PRE_GLOBAL_ROUTE_TCL  = $(TILE_DIR)/route_layers.tcl
export POST_GLOBAL_ROUTE_TCL = $(TILE_DIR)/route_report.tcl

# Filler cells
# Decaps are left out, because cells dropped in after routing can break
# spacing to the wires around them.
export FILL_CELLS = FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_L

# Final report, both corners on the extracted parasitics
export POST_FINAL_REPORT_TCL = $(TILE_DIR)/final_report.tcl
export TILE_DIR

# Typical corner, read only for the hand-off views
export TYPICAL_LIB_FILES = $(TC_NLDM_LIB_FILES)
