# Global route of tau_top
# The stock step routes again after power recovery without -allow_congestion and stops on
# GRT-0116, which lost the whole step in top-008. Here the route keeps what congestion is
# left for the detailed router, and the repair on global-route parasitics runs here, with
# each change routed incrementally.

source $::env(SCRIPTS_DIR)/load.tcl
erase_non_stage_variables grt
load_design 4_cts.odb 4_cts.sdc
source $::env(PRE_GLOBAL_ROUTE_TCL)

global_route -congestion_report_file $::env(REPORTS_DIR)/congestion.rpt \
  -congestion_iterations $::env(TOP_GLOBAL_ROUTE_ITERATIONS) -allow_congestion -verbose

set_propagated_clock [all_clocks]
set_dont_use $::env(DONT_USE_CELLS)
estimate_parasitics -global_routing
puts "Before repair on global-route parasitics"
report_wns -digits 1
report_tns -digits 1
report_worst_slack -min -digits 1
report_check_types -max_slew -max_capacitance -violators

# Slew, capacitance and long wires
repair_design -slew_margin $::env(TOP_GRT_SLEW_MARGIN) -cap_margin $::env(TOP_GRT_CAP_MARGIN) \
  -max_wire_length $::env(TOP_MAX_WIRE_LENGTH) -verbose
global_route -start_incremental
detailed_placement
global_route -end_incremental -allow_congestion \
  -congestion_report_file $::env(REPORTS_DIR)/congestion_post_repair_design.rpt

# Setup, then hold
estimate_parasitics -global_routing
repair_timing -setup -setup_margin 0 -repair_tns $::env(TOP_GRT_REPAIR_TNS) \
  -max_passes $::env(TOP_GRT_SETUP_PASSES) -verbose
repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN) -verbose
global_route -start_incremental
detailed_placement
global_route -end_incremental -allow_congestion \
  -congestion_report_file $::env(REPORTS_DIR)/congestion_post_repair_timing.rpt

# Slew and capacitance once more
# Setup and hold repair resize and add cells after the first pass, and their incremental
# route changes wires: top-029 ended this stage with pins over the 320 ps slew limit
# (worst 350.7 ps) although the first pass had none left.
estimate_parasitics -global_routing
repair_design -slew_margin $::env(TOP_GRT_SLEW_MARGIN) -cap_margin $::env(TOP_GRT_CAP_MARGIN) \
  -max_wire_length $::env(TOP_MAX_WIRE_LENGTH) -verbose
global_route -start_incremental
detailed_placement
global_route -end_incremental -allow_congestion \
  -congestion_report_file $::env(REPORTS_DIR)/congestion_post_repair_design_2.rpt

# Setup once more
# In top-030 the second pass buffered 275 wires over the length limit, some of them on the
# crossbar's grant paths, and the stage ended at -15.3 ps with no setup repair after it.
estimate_parasitics -global_routing
repair_timing -setup -setup_margin 0 -repair_tns $::env(TOP_GRT_REPAIR_TNS) \
  -max_passes $::env(TOP_GRT_SETUP_PASSES) -verbose

# The incremental route writes no congestion report file, so its own log is kept and read
# for the overflow total of its final congestion table.
global_route -start_incremental
detailed_placement
utl::teeStringBegin
global_route -end_incremental -allow_congestion -verbose
set final_route_log [utl::teeStringEnd]

# Overflow left by the incremental routes
# An incremental route runs none of the router's extra iterations against overflow. In
# release-005 the repairs left 8 overflows at the east end (x 470, y 69 um) after a first
# route with none, and the stage stopped at the gate below. The whole design is then
# routed once more with those iterations.
proc route_overflow {log} {
  if {![regexp -line {^Total\s+\d+\s+\d+\s+\S+\s+\d+\s*/\s*\d+\s*/\s*(\d+)\s*$} $log -> overflow]} {
    error "FLW-0941 the route printed no congestion table"
  }
  return $overflow
}
if {[route_overflow $final_route_log] > 0} {
  puts "The incremental route left overflow [route_overflow $final_route_log]; routing again in full"
  utl::teeStringBegin
  global_route -congestion_report_file $::env(REPORTS_DIR)/congestion_final.rpt \
    -congestion_iterations $::env(TOP_GLOBAL_ROUTE_ITERATIONS) -allow_congestion -verbose
  set final_route_log [utl::teeStringEnd]
}

estimate_parasitics -global_routing
puts "After repair on global-route parasitics"
report_wns -digits 1
report_tns -digits 1
report_worst_slack -min -digits 1
report_check_types -max_slew -max_capacitance -violators
report_checks -path_delay max -group_path_count 5 -format full_clock_expanded -fields {slew cap fanout} -digits 1

write_guides $::env(RESULTS_DIR)/route.guide
orfs_write_db $::env(RESULTS_DIR)/5_1_grt.odb
orfs_write_sdc $::env(RESULTS_DIR)/5_1_grt.sdc

# Gate to the detailed route: no overflow left and setup within 5% of the period
set overflow [route_overflow $final_route_log]
if {[regexp {GRT-0115} $final_route_log] && $overflow == 0} {
  error "FLW-0942 the final route reports congestion with a zero overflow total"
}
set wns [sta::time_sta_ui [sta::worst_slack_scene [sta::find_scene slow] max]]
set limit [expr {-0.05 * [get_property [get_clocks clk] period]}]
puts [format "Gate to the detailed route: overflow %d, setup WNS %.1f ps against %.1f ps" \
  $overflow $wns $limit]
if {$overflow > 0 || $wns < $limit} {
  error "FLW-0940 global route leaves overflow $overflow or setup below 5% of the period; the detailed route does not start"
}
