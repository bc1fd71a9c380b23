# Cell ECO on the routed tile: the insertions that eco_route_plan.tcl wrote,
# then global and detailed routing of the nets they touched
# Every cell already in place is locked while the new ones are legalized, and
# only the touched nets lose their wires. The router still visits the whole
# tile in its first pass, so the stage takes about as long as that pass.

source $::env(SCRIPTS_DIR)/load.tcl
load_design $::env(TILE_ECO_INPUT) 5_route.sdc
set block [ord::get_db_block]

remove_fillers
global_route -start_incremental

set locked {}
foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED"} {
        $inst setPlacementStatus LOCKED
        lappend locked $inst
    }
}

set touched {}
set inserted 0
proc eco_insert {cell load_pin name} {
    set pin [get_pins $load_pin]
    if {[llength $pin] != 1} {
        utl::error FLW 980 "ECO load pin $load_pin not found."
    }
    set iterm [sta::sta_to_db_pin $pin]
    lappend ::touched [$iterm getNet]
    set sta_inst [insert_buffer -buffer_cell $cell -load_pins $pin -buffer_name $name \
        -net_name ${name}_net]
    set inst [$::block findInst [get_full_name $sta_inst]]
    lappend ::touched [[$inst findITerm Y] getNet]
    utl::info FLW 981 "[$inst getName] ($cell) in front of $load_pin."
    incr ::inserted
}
# A buffer for a group of loads of a wide net, placed at the group's centre
proc eco_split {cell load_pins name} {
    set pins [get_pins $load_pins]
    if {[llength $pins] != [llength $load_pins]} {
        utl::error FLW 985 "ECO split $name: [llength $pins] of [llength $load_pins] load pins found."
    }
    set x 0
    set y 0
    foreach pin $pins {
        lassign [[sta::sta_to_db_pin $pin] getAvgXY] found pin_x pin_y
        incr x $pin_x
        incr y $pin_y
    }
    lappend ::touched [[sta::sta_to_db_pin [lindex $pins 0]] getNet]
    set sta_inst [insert_buffer -buffer_cell $cell -load_pins $pins -buffer_name $name \
        -net_name ${name}_net]
    set inst [$::block findInst [get_full_name $sta_inst]]
    $inst setLocation [expr {$x / [llength $pins]}] [expr {$y / [llength $pins]}]
    lappend ::touched [[$inst findITerm Y] getNet]
    utl::info FLW 986 "[$inst getName] ($cell) in front of [llength $pins] loads."
    incr ::inserted
}

source $::env(RESULTS_DIR)/5_route_eco_cells.tcl
utl::info FLW 982 "$inserted cells inserted."

detailed_placement
foreach inst $locked {
    $inst setPlacementStatus PLACED
}
check_placement

foreach net [lsort -unique $touched] {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
    }
}
global_route -end_incremental

# The tree builder's non-default rules come off before routing. With them,
# the router judged the pin vias of 75 clock nets too close to the rails on
# M1 and M2 and could not clear 378 such markers (tile-011); without them the
# same route ended with 22 after its first pass. The clock nets keep the
# wires that the route stage gave them wherever the router leaves them.
set ndr_nets 0
foreach net [$block getNets] {
    if {[$net getNonDefaultRule] ne "NULL"} {
        $net setNonDefaultRule NULL
        incr ndr_nets
    }
}
utl::info FLW 984 "$ndr_nets nets lose the tree's non-default rule for the ECO route."

# The detailed router's settings are those of the route stage.
set route_args {}
if {[env_var_exists_and_non_empty dbProcessNode]} {
    lappend route_args -db_process_node $::env(dbProcessNode)
}
if {[env_var_exists_and_non_empty VIA_IN_PIN_MIN_LAYER]} {
    lappend route_args -via_in_pin_bottom_layer $::env(VIA_IN_PIN_MIN_LAYER)
}
if {[env_var_exists_and_non_empty VIA_IN_PIN_MAX_LAYER]} {
    lappend route_args -via_in_pin_top_layer $::env(VIA_IN_PIN_MAX_LAYER)
}
detailed_route -output_drc $::env(REPORTS_DIR)/5_4_eco_route_drc.rpt -verbose 1 {*}$route_args

if {![design_is_routed]} {
    utl::error FLW 983 "The ECO left unrouted nets."
}
filler_placement $::env(FILL_CELLS)
global_connect
check_placement
orfs_write_db $::env(RESULTS_DIR)/$::env(TILE_ECO_OUTPUT)
