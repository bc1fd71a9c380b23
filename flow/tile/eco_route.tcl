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
set new_cells {}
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
    lappend ::new_cells $inst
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
    lappend ::new_cells $inst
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

# Pins next to the new cells
# A new cell legalized beside a register can take the access points of the
# register's pins, and the detailed router then stopped with DRT-1231 on nets
# that the ECO had not touched (tile-017). The signal nets of every instance
# that abuts a new cell in its row are routed again as well.
proc signal_nets {inst} {
    set nets {}
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && ![$net isSpecial] && [$net getSigType] eq "SIGNAL"} {
            lappend nets $net
        }
    }
    return $nets
}
set row_insts [dict create]
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
        dict lappend row_insts [[$inst getBBox] yMin] $inst
    }
}
set neighbours [dict create]
foreach cell $new_cells {
    set box [$cell getBBox]
    foreach other [dict get $row_insts [$box yMin]] {
        set other_box [$other getBBox]
        if {$other ne $cell && [$other_box xMax] >= [$box xMin] && [$other_box xMin] <= [$box xMax]} {
            dict set neighbours [$other getName] $other
        }
    }
}
set neighbour_nets 0
foreach other [dict values $neighbours] {
    foreach net [signal_nets $other] {
        lappend touched $net
        incr neighbour_nets
    }
}
utl::info FLW 987 "[dict size $neighbours] instances abut the [llength $new_cells] new cells;\
 their $neighbour_nets signal pins' nets are routed again."

# Pins that an earlier attempt of this route found without access point
# (DRT-1231, one "instance/pin" a line, as the router names them)
if {[env_var_exists_and_non_empty TILE_ECO_ACCESS] && [file exists $::env(TILE_ECO_ACCESS)]} {
    set stream [open $::env(TILE_ECO_ACCESS)]
    set access_pins 0
    while {[gets $stream line] >= 0} {
        set split [string last / $line]
        set inst [$block findInst [string range $line 0 [expr {$split - 1}]]]
        if {$split < 0 || $inst eq "NULL"} {
            utl::error FLW 988 "Access pin '$line' not found."
        }
        set iterm [$inst findITerm [string range $line [expr {$split + 1}] end]]
        if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
            utl::error FLW 988 "Access pin '$line' not found."
        }
        foreach net [signal_nets $inst] {
            lappend touched $net
        }
        incr access_pins
    }
    close $stream
    utl::info FLW 989 "$access_pins pins without access point in an earlier attempt: their instances' nets are routed again."
}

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
