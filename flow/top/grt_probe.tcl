# Global-route probe of the top's clock tree database, to judge a floorplan or
# placement change before the global-route stage and its repair
# It routes 4_cts.odb with the flow's layer settings and five extra iterations,
# times setup and hold on the route's parasitics with the tree propagated,
# and ends with the band cut figures of scripts/band_cuts.tcl. Nothing is
# repaired and no database is written.

source $::env(SCRIPTS_DIR)/load.tcl
load_design 4_cts.odb 4_cts.sdc
source $::env(PRE_GLOBAL_ROUTE_TCL)
global_route -congestion_iterations $::env(TOP_GLOBAL_ROUTE_ITERATIONS) -allow_congestion -verbose \
  -congestion_report_file $::env(BAND_PROBE_DIR)/congestion.rpt
set_propagated_clock [all_clocks]
estimate_parasitics -global_routing
puts "Setup and hold on global-route parasitics, before repair"
report_wns -digits 1
report_tns -digits 1
report_worst_slack -min -digits 1
report_check_types -max_slew -max_capacitance -violators
report_checks -path_delay max -group_path_count 20 -format end -digits 1
report_checks -path_delay max -digits 1 -fields {fanout cap}
set ::env(BAND_CSV) $::env(BAND_PROBE_DIR)/band_cuts.csv
source $::env(BAND_SCRIPTS)/band_cuts.tcl
