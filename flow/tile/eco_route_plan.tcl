# Plan of the cell ECO on the routed tile
# Two kinds of miss need new cells and so new wires: register inputs and
# output ports under the hold target, and registers hung on a trunk net of
# the clock tree, whose clock pins see the trunk's slew. This session times
# the routed tile on extracted wires and writes the insertions to a script;
# eco_route.tcl makes them in a fresh session, since extraction drops the
# router's patches from the database.

source $::env(SCRIPTS_DIR)/load.tcl
load_design $::env(TILE_ECO_INPUT) 5_route.sdc
set block [ord::get_db_block]

set ::clock_tree_built 1
read_sdc $::env(TILE_SDC)
set_propagated_clock [all_clocks]

define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
set plan_spef $::env(RESULTS_DIR)/5_route_plan.spef
write_spef $plan_spef
foreach corner {slow fast} {
    read_spef -corner $corner $plan_spef
}
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1

set hold_target $::env(TILE_ECO_HOLD_TARGET)
set port_hold_target $::env(TILE_ECO_PORT_HOLD_TARGET)
set setup_floor $::env(TILE_ECO_SETUP_FLOOR)
set plan [open $::env(RESULTS_DIR)/5_route_eco_cells.tcl w]
puts $plan "# Cell insertions of the ECO, written by eco_route_plan.tcl"

proc driver_of {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return [$iterm getInst]
        }
    }
    return "NULL"
}

# Wide nets over the slew target
# A scan enable net of 109 loads on one BUFx6f read 216 ps at its driver and
# 445 ps at the far loads once routed, against an estimate under 256 ps at
# global route (tile-015). Its pins load it with 87 to 115 fF against 13 fF of
# wire, so the slew builds up in the wire's resistance.
# Its loads over the target are split into groups of at most
# TILE_ECO_SLEW_LOADS by halving the longer side of their box, and each group
# gets a buffer of its own at the group's centre.
proc load_box {loads} {
    set xs {}
    set ys {}
    foreach load $loads {
        lassign [[lindex $load 1] getAvgXY] found x y
        lappend xs $x
        lappend ys $y
    }
    return [list [tcl::mathfunc::min {*}$xs] [tcl::mathfunc::min {*}$ys] \
        [tcl::mathfunc::max {*}$xs] [tcl::mathfunc::max {*}$ys]]
}

# Each load is its pin name and database pin.
proc load_groups {loads size} {
    if {[llength $loads] <= $size} {
        return [list $loads]
    }
    lassign [load_box $loads] x0 y0 x1 y1
    set axis [expr {$x1 - $x0 >= $y1 - $y0 ? 1 : 2}]
    set keyed {}
    foreach load $loads {
        lappend keyed [list [lindex [[lindex $load 1] getAvgXY] $axis] $load]
    }
    set sorted {}
    foreach entry [lsort -integer -index 0 $keyed] {
        lappend sorted [lindex $entry 1]
    }
    set half [expr {[llength $sorted] / 2}]
    return [concat [load_groups [lrange $sorted 0 [expr {$half - 1}]] $size] \
        [load_groups [lrange $sorted $half end] $size]]
}

# The session's limit drops to the target here, so the report lists the
# pins over the target.
set_max_transition $::env(TILE_ECO_SLEW_TARGET) [current_design]
set report $::env(RESULTS_DIR)/5_route_plan_slew.rpt
report_check_types -max_slew -violators > $report
set stream [open $report]
set lines [split [read $stream] "\n"]
close $stream
set slew_loads [dict create]
set slew_nets [dict create]
foreach line $lines {
    if {![regexp {^(\S+)\s+[0-9.]+\s+[0-9.]+\s+-[0-9.]+ \(VIOLATED\)} $line -> pin_name]} {
        continue
    }
    set pin [get_pins -quiet $pin_name]
    if {[llength $pin] != 1} {
        utl::error FLW 979 "Slew report pin $pin_name not found."
    }
    set iterm [sta::sta_to_db_pin $pin]
    set net [$iterm getNet]
    if {[$iterm isInputSignal] && $net ne "NULL" && [$net getSigType] ne "CLOCK"} {
        dict lappend slew_loads [$net getName] [list $pin_name $iterm]
        dict set slew_nets [$net getName] [get_nets -of_objects $pin]
    }
}

# Whole nets
# With TILE_ECO_SLEW_WHOLE_NET set, every load of such a net is grouped, not
# only those over the target. The loads left on the driver otherwise get a
# new tree from the ECO route, and in release-004 that tree reached the far
# loads of the top's net49262 through a longer path: same length, Elmore delay
# of the wire 17.5 -> 26.0 ps, far loads 280 -> 373 ps.
if {[env_var_equals TILE_ECO_SLEW_WHOLE_NET 1]} {
    foreach net_name [dict keys $slew_loads] {
        set loads {}
        foreach pin [get_pins -of_objects [dict get $slew_nets $net_name] -filter "direction == input"] {
            lappend loads [list [get_full_name $pin] [sta::sta_to_db_pin $pin]]
        }
        utl::info FLW 968 "$net_name: all [llength $loads] loads are grouped."
        dict set slew_loads $net_name [lsort -index 0 $loads]
    }
}

set slew_buffer $::env(TILE_ECO_SLEW_BUFFER)
set count 0
foreach net_name [lsort [dict keys $slew_loads]] {
    foreach group [load_groups [dict get $slew_loads $net_name] $::env(TILE_ECO_SLEW_LOADS)] {
        set pins {}
        foreach load $group {
            lappend pins [lindex $load 0]
        }
        set name slew_eco_$count
        insert_buffer -buffer_cell $slew_buffer -load_pins [get_pins $pins] -buffer_name $name \
            -net_name ${name}_net
        puts $plan [list eco_split $slew_buffer $pins $name]
        incr count
    }
    utl::info FLW 977 "$net_name: [llength [dict get $slew_loads $net_name]] loads over the slew target."
}
utl::info FLW 978 "$count buffers planned on wide nets."

# Delay cells for hold
# A delay cell goes in front of the load pin. The candidates run from the
# shortest delay up; the first that brings the endpoint's hold to the given
# target while its setup keeps the floor is kept, and its name is returned.
# The new nets are a cell's width long and have no parasitics in this session.
proc plan_delay_cell {endpoint load_pin name candidates target} {
    set hold [get_property $endpoint slack_min]
    set setup [get_property $endpoint slack_max]

    # insert_buffer appends a number to the names it is given.
    set sta_inst [insert_buffer -buffer_cell [lindex $candidates 0] -load_pins [list $load_pin] \
        -buffer_name $name -net_name ${name}_net]
    set inst [$::block findInst [get_full_name $sta_inst]]
    set chosen ""
    foreach cell $candidates {
        $inst swapMaster [[ord::get_db] findMaster $cell]
        set new_hold [get_property $endpoint slack_min]
        set new_setup [get_property $endpoint slack_max]
        if {$new_setup < $::setup_floor} {
            break
        }
        set chosen $cell
        if {$new_hold >= $target} {
            break
        }
    }
    if {$chosen eq ""} {
        utl::warn FLW 972 "[get_full_name $endpoint]: hold [format %.1f $hold] ps, no delay cell keeps setup at $::setup_floor ps."
        return ""
    }
    $inst swapMaster [[ord::get_db] findMaster $chosen]
    utl::info FLW 971 [format "%s with %s: hold %.1f -> %.1f ps, setup %.1f -> %.1f ps." \
        [get_full_name $endpoint] $chosen $hold [get_property $endpoint slack_min] \
        $setup [get_property $endpoint slack_max]]
    return $chosen
}

# Output ports
# The cell goes in front of the buffer that drives the port, so that the
# port keeps its driver.
set port_cells {BUFx2_ASAP7_75t_R HB1xp67_ASAP7_75t_R HB2xp67_ASAP7_75t_R HB3xp67_ASAP7_75t_R}
set index 0
foreach port [get_ports -filter "direction == output"] {
    set port_name [get_property $port name]
    set hold [get_property $port slack_min]
    if {$hold eq "INF" || $hold >= $hold_target} {
        continue
    }
    set driver [driver_of [[$block findBTerm $port_name] getNet]]
    if {$driver eq "NULL" || [$driver findITerm A] eq "NULL"} {
        utl::warn FLW 970 "$port_name: hold [format %.1f $hold] ps, no buffer drives it."
        continue
    }
    set load_pin [$driver getName]/A
    set buffer port_eco_$index
    set cell [plan_delay_cell $port $load_pin $buffer $port_cells $port_hold_target]
    if {$cell ne ""} {
        puts $plan [list eco_insert $cell $load_pin $buffer]
        incr index
    }
}
utl::info FLW 973 "$index delay cells planned at output ports."

# Register inputs
# Data, scan and enable pins alike, each with a cell of its own and in the
# order of their names. HB1 gives about the delay of a BUFx2 in less area.
# The cells are named hold<n>, as the resizer names its own, so that they
# count as hold buffers.
set register_cells {HB1xp67_ASAP7_75t_R HB2xp67_ASAP7_75t_R HB3xp67_ASAP7_75t_R}
set endpoints {}
foreach pin [all_registers -data_pins] {
    set hold [get_property $pin slack_min]
    if {$hold ne "INF" && $hold < $hold_target} {
        lappend endpoints [list [get_full_name $pin] $pin]
    }
}
set count 0
foreach entry [lsort -index 0 $endpoints] {
    lassign $entry pin_name pin
    set cell [plan_delay_cell $pin $pin_name hold $register_cells $hold_target]
    if {$cell ne ""} {
        puts $plan [list eco_insert $cell $pin_name hold]
        incr count
    }
}
utl::info FLW 976 "$count delay cells planned at register inputs, of [llength $endpoints] under $hold_target ps."

# Clock pins over the slew target
# The tree builder leaves a register now and then on a net that also drives
# the next level's buffers (receiver.write_pointer[0] in tile-010, 64.7 ps
# at TT against 60). That net is long and its slew is the trunk's. A buffer
# of its own, beside the register, gives its clock pin a short net; the
# register then sees its clock one buffer later.
set clock_buffer $::env(TILE_ECO_CLOCK_BUFFER)
set slew_target $::env(TILE_ECO_CLOCK_SLEW)
set count 0
foreach pin [get_pins -hierarchical */CLK] {
    set slew [get_property $pin slew_max]
    if {$slew <= $slew_target} {
        continue
    }
    set pin_name [get_full_name $pin]
    set iterm [sta::sta_to_db_pin $pin]
    set inst_name [[$iterm getInst] getName]
    utl::info FLW 974 "$pin_name: clock slew [format %.1f $slew] ps at the slow corner."
    puts $plan [list eco_insert $clock_buffer $inst_name/CLK clock_eco_$count]
    incr count
}
utl::info FLW 975 "$count clock pins get a buffer of their own."

close $plan
file delete $plan_spef
