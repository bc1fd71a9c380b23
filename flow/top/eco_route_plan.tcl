# Plan of the cell ECO on the routed top
# The tile's plan (flow/tile/eco_route_plan.tcl) runs first with the top's settings. Then
# band registers whose worst hold path starts at a tile's output pin get a delay cell of
# their own up to a higher target. The top times a tile by its Liberty view, and the flat
# check over both levels (make checks-clock) read those endpoints about 29 ps worse than
# that view on top-030: fetch_lane[2].forward.registered.stage_data[0][5] at -37.8 ps flat
# at the slow corner against -10.4 ps in sign-off's timing of the top, where the tile's
# launching registers see their clock earlier than the view gives.

source $::env(TOP_TILE_ECO_PLAN)

set tile_target $::env(TOP_ECO_TILE_HOLD_TARGET)
set plan [open $::env(RESULTS_DIR)/5_route_eco_cells.tcl a]
puts $plan "# Band registers fed from a tile's outputs, written by flow/top/eco_route_plan.tcl"
set endpoints {}
foreach pin [all_registers -data_pins] {
    set hold [get_property $pin slack_min]
    if {$hold eq "INF" || $hold >= $tile_target} {
        continue
    }
    set path [find_timing_paths -to $pin -path_delay min]
    if {![llength $path]} {
        continue
    }
    set start [get_property $path startpoint]
    set start_cell [get_cells -quiet -of_objects $start]
    if {![llength $start_cell] || ![string match tau_tile [get_property $start_cell ref_name]]} {
        continue
    }
    lappend endpoints [list [get_full_name $pin] $pin]
}
set count 0
foreach entry [lsort -index 0 $endpoints] {
    lassign $entry pin_name pin
    set cell [plan_delay_cell $pin $pin_name hold $register_cells $tile_target]
    if {$cell ne ""} {
        puts $plan [list eco_insert $cell $pin_name hold]
        incr count
    }
}
close $plan
utl::info FLW 990 "$count delay cells planned at band registers fed from tile outputs,\
 of [llength $endpoints] under $tile_target ps."
