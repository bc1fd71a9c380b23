# Slew on the net that failed release-004, on one routed database of the top
# Run as an OpenROAD session of the flow (make -f $(FLOW_HOME)/Makefile ... run
# RUN_SCRIPT=...) with PROBE_INPUT (a database in the results folder),
# PROBE_SPEF (where to write its extracted wires) and TOP_MODE_SDC set.
source $::env(SCRIPTS_DIR)/load.tcl
load_design $::env(PROBE_INPUT) 5_route.sdc
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
set spef $::env(PROBE_SPEF)
write_spef $spef
foreach corner {slow fast} { read_spef -corner $corner $spef }
set ::clock_tree_built 1
read_sdc $::env(TOP_MODE_SDC)
set_propagated_clock [all_clocks]
foreach p {place49264/A place49264/Y _112139_/A _115363_/A2 _111305_/Y _111305_/A _111305_/B _111305_/C} {
  set pin [get_pins $p]
  puts "PROBE $p slew_max [get_property $pin slew_max]"
}
report_net -digits 3 net49262
report_net -digits 3 _060300_
report_checks -through [get_pins _112139_/A] -format full_clock_expanded -fields {slew cap input_pins fanout} -digits 1
