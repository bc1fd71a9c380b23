# Constraints of the routed top, with the port budgets' reference on extracted wires
# The mode SDC counts the port budgets from the register nearest the mean clock
# arrival (at_mean_arrival), which the route stage chose on its own wires and
# wrote into 5_route.sdc by name; the ECO's sessions chose it again when they
# read the mode SDC, before their extraction. In a first build of the clock ECO
# (top-032) the route stage's register moved from 549.3 to 576.4 ps at the slow
# corner, so that the final report timed every port path from a reference 27 ps
# late, and the last ECO session judged setup +0.2 ps against a reference that
# the final wires put at -13.8 ps. This session reads the mode SDC
# (TOP_MODE_SDC) on the extracted wires of TOP_ECO_SDC_INPUT, so that the
# reference is chosen as sign-off chooses it, and writes the result by name to
# TOP_ECO_SDC_OUTPUT: the SDC of the ECO's sessions, and at the end 5_route.sdc,
# which the final stages copy.

source $::env(SCRIPTS_DIR)/load.tcl
load_design $::env(TOP_ECO_SDC_INPUT) 5_route.sdc

define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
set sdc_spef $::env(RESULTS_DIR)/5_route_sdc.spef
write_spef $sdc_spef
foreach corner {slow fast} {
    read_spef -corner $corner $sdc_spef
}
set ::clock_tree_built 1
read_sdc $::env(TOP_MODE_SDC)
set_propagated_clock [all_clocks]
foreach name [lsort [array names ::clock_arrival::chosen]] {
    lassign [split $name ,] clock pin_name
    utl::info FLW 1010 [format "Port budgets of %s count from %s at %.1f ps." $clock $pin_name \
        [get_property [get_pins $pin_name] arrival_max_rise]]
}
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
orfs_write_sdc $::env(RESULTS_DIR)/$::env(TOP_ECO_SDC_OUTPUT)
file delete $sdc_spef
