# Plan of the clock ECO on the routed top
# The tree is balanced at the clock-tree stage on estimated wires. Once routed
# (top-031), the tiles' clock pins arrive from 271.8 to 353.1 ps at the slow
# corner, so that the earliest tile register comes 134.5 ps before the latest
# band register, and the feeder's request registers come 53.6 ps before the
# mean of all registers, past the port window of the sign-off. This session
# times the routed top on extracted wires. A tile whose registers come past the
# ceiling first loses balance stages of its feed; otherwise delay is only added:
# the early sinks of each leaf net, and each early tile pin, go behind stages of
# TOP_CLOCK_BUFFER. eco_route.tcl makes the changes in a fresh session.
#
# A register is moved later by the largest of
#   - what brings it to TOP_CLOCK_SKEW_TARGET before the latest register of the
#     block (band registers and tile registers alike),
#   - for a register on a port path, what brings it into the port window
#     (TOP_CLOCK_PORT_WINDOW around the mean of the band's registers),
#   - for a capture register under the setup floor, what lifts its setup to
#     the floor, as far as its hold keeps the hold target,
# and at most by what keeps the latest arrival, the port window and the setup
# floor of every path that it launches. A tile's registers come
# TOP_CLOCK_TILE_EARLIEST to TOP_CLOCK_TILE_LATEST after its clock pin, and a
# tile moves by what its earliest register needs, within the setup floor of
# the paths from its outputs.
#
# The stage counts come from the stage delays of flow/top/eco.mk. The new nets
# carry no parasitics in this session, so the figures that it logs after the
# insertions leave out their wires and read early; the cell ECO's first session
# reads the result on extracted wires.

source $::env(SCRIPTS_DIR)/load.tcl
load_design $::env(TILE_ECO_INPUT) 5_route.sdc
set block [ord::get_db_block]

set ::clock_tree_built 1
read_sdc $::env(TILE_SDC)
set_propagated_clock [all_clocks]

define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
set plan_spef $::env(RESULTS_DIR)/5_route_clock_plan.spef
write_spef $plan_spef
foreach corner {slow fast} {
    read_spef -corner $corner $plan_spef
}
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1

set skew_target $::env(TOP_CLOCK_SKEW_TARGET)
set port_window $::env(TOP_CLOCK_PORT_WINDOW)
set setup_floor $::env(TOP_CLOCK_SETUP_FLOOR)
set hold_target $::env(TOP_CLOCK_HOLD_TARGET)
set tile_earliest $::env(TOP_CLOCK_TILE_EARLIEST)
set tile_latest $::env(TOP_CLOCK_TILE_LATEST)
set buffer $::env(TOP_CLOCK_BUFFER)
set first_stage $::env(TOP_CLOCK_FIRST_STAGE)
set next_stage $::env(TOP_CLOCK_NEXT_STAGE)
set max_stages $::env(TOP_CLOCK_MAX_STAGES)

# Arrivals are the latest at the slow corner, as the flat check reads them.
proc arrival {pin} {
    return [get_property $pin arrival_max_rise]
}
proc worst {pins property} {
    set worst INF
    foreach pin $pins {
        set slack [get_property $pin $property]
        if {$slack ne "INF" && ($worst eq "INF" || $slack < $worst)} {
            set worst $slack
        }
    }
    return $worst
}
proc pins_of {cell direction} {
    return [get_pins -quiet -of_objects $cell -filter "direction == $direction"]
}
proc data_pins {cell} {
    set pins {}
    foreach pin [pins_of $cell input] {
        if {[get_property $pin lib_pin_name] ne "CLK"} {
            lappend pins $pin
        }
    }
    return $pins
}

# Sinks of clk: band registers, tile clock pins; the SRAMs keep their early taps.
set clock [get_clocks clk]
set band {}
set tiles {}
foreach pin [all_registers -clock $clock -clock_pins] {
    set cell [get_cells -of_objects $pin]
    set ref [get_property $cell ref_name]
    if {[string match fakeregfile* $ref]} {
        continue
    }
    if {$ref eq "tau_tile"} {
        lappend tiles $pin
    } else {
        lappend band $pin
    }
}

# Registers on port paths, by the paths from every input and to every output
set port_cells [dict create]
foreach path [find_timing_paths -from [all_inputs] -path_delay max -group_path_count 100000 \
                  -endpoint_path_count 1 -unique_paths_to_endpoint] {
    set cell [get_cells -quiet -of_objects [get_property $path endpoint]]
    if {[llength $cell]} {
        dict set port_cells [get_full_name $cell] 1
    }
}
foreach path [find_timing_paths -to [all_outputs] -path_delay max -group_path_count 100000 \
                  -endpoint_path_count 100000 -unique_paths_to_endpoint] {
    set cell [get_cells -quiet -of_objects [get_property $path startpoint]]
    if {[llength $cell]} {
        dict set port_cells [get_full_name $cell] 1
    }
}

proc summary {label} {
    global band tiles port_cells tile_earliest tile_latest
    set sum 0.0
    set low INF
    set high 0.0
    set port_arrivals {}
    foreach pin $band {
        set a [arrival $pin]
        set sum [expr {$sum + $a}]
        if {$low eq "INF" || $a < $low} { set low $a }
        if {$a > $high} { set high $a }
        if {[dict exists $port_cells [get_full_name [get_cells -of_objects $pin]]]} {
            lappend port_arrivals $a
        }
    }
    set mean [expr {$sum / [llength $band]}]
    set early {}
    foreach pin $band {
        lappend early [list [arrival $pin] [get_full_name $pin]]
    }
    foreach entry [lrange [lsort -real -index 0 $early] 0 4] {
        utl::info FLW 1008 [format "%s: early sink %s at %.1f ps." $label [lindex $entry 1] [lindex $entry 0]]
    }
    set tile_low INF
    set tile_high 0.0
    foreach pin $tiles {
        set a [arrival $pin]
        utl::info FLW 1001 [format "%s: %s at %.1f ps, its registers %.1f to %.1f ps." $label \
            [get_full_name $pin] $a [expr {$a + $tile_earliest}] [expr {$a + $tile_latest}]]
        if {$tile_low eq "INF" || $a + $tile_earliest < $tile_low} { set tile_low [expr {$a + $tile_earliest}] }
        if {$a + $tile_latest > $tile_high} { set tile_high [expr {$a + $tile_latest}] }
    }
    set outside 0
    foreach a $port_arrivals {
        if {abs($a - $mean) > $::port_window} {
            incr outside
        }
    }
    set all_low [expr {min($low, $tile_low)}]
    set all_high [expr {max($high, $tile_high)}]
    utl::info FLW 1002 [format "%s: band registers %.1f to %.1f ps (mean %.1f over %d), tiles' registers\
 %.1f to %.1f ps; skew %.1f ps; port registers %.1f to %.1f ps, %d of %d outside the window." $label $low \
        $high $mean [llength $band] $tile_low $tile_high [expr {$all_high - $all_low}] \
        [tcl::mathfunc::min {*}$port_arrivals] [tcl::mathfunc::max {*}$port_arrivals] $outside \
        [llength $port_arrivals]]
    return [list $mean $all_high]
}
# Tile feeds past the ceiling
# The tree balances each tile by BUFx6f stages at the head of its feed
# (flow/top/clock_repair.tcl), on estimated wires. A feed that the router
# lengthens brings its tile past the ceiling, and delay added elsewhere cannot
# mend that: in release-006 one 73 um net of u_tile_lower_3's feed was routed
# over 151 um around the crowded east of the band (53 ps on that net, 160 ps of
# slew), and the tile's pin came 70 ps after the others. Such a tile loses as
# many of its balance stages as bring its latest register under the ceiling,
# counted at TOP_CLOCK_NEXT_STAGE each, and no more than the setup of the paths
# that end at its inputs allows above the setup floor. The input net of each
# stage taken out then drives what the stage drove; the stages sit within a row
# of each other. The same procedures edit the route session's database
# (5_route_eco_cells.tcl).
set bypass_proc {
# The balance stage that drives a net alone, or NULL
proc balance_stage {net} {
    set stage "NULL"
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            set stage [$iterm getInst]
        }
    }
    if {$stage eq "NULL" || ![string match clock_delay_* [$stage getName]]
        || [llength [$net getITerms]] != 2} {
        return "NULL"
    }
    return $stage
}
proc clock_bypass {head count} {
    set block [ord::get_db_block]
    set load [[$block findInst $head] findITerm A]
    for {set k 0} {$k < $count} {incr k} {
        set net [$load getNet]
        set stage [balance_stage $net]
        if {$stage eq "NULL"} {
            utl::error FLW 1012 "Clock bypass at $head: net [$net getName] is not the output of a balance stage."
        }
        set stage_name [$stage getName]
        set upstream [[$stage findITerm A] getNet]
        $load disconnect
        odb::dbInst_destroy $stage
        odb::dbNet_destroy $net
        $load connect $upstream
        if {[info exists ::touched]} {
            lappend ::touched $upstream
        }
        utl::info FLW 1013 "Balance stage $stage_name taken out in front of $head."
    }
}
}
eval $bypass_proc

proc balance_stages {head} {
    set load [[[ord::get_db_block] findInst $head] findITerm A]
    set count 0
    while {[set stage [balance_stage [$load getNet]]] ne "NULL"} {
        incr count
        set load [$stage findITerm A]
    }
    return $count
}

set bypasses {}
foreach pin $tiles {
    set cell [get_cells -of_objects $pin]
    set tile_name [get_full_name $cell]
    set latest_register [expr {[arrival $pin] + $tile_latest}]
    set excess [expr {$latest_register - $::env(TOP_CLOCK_CEILING)}]
    if {$excess <= 0.0} {
        continue
    }
    set head tile_clock_${tile_name}_0
    set available [balance_stages $head]
    set inputs {}
    foreach input [pins_of $cell input] {
        if {[get_property $input lib_pin_name] ne "clk"} {
            lappend inputs $input
        }
    }
    # Only paths that end at the tile's inputs count: a feedthrough input
    # carries the slack of a path through the tile, which may start in the tile.
    set setup INF
    foreach path [find_timing_paths -to $inputs -path_delay max -group_path_count 1 -endpoint_path_count 1] {
        set setup [get_property $path slack]
    }
    set count [expr {min($available, int(ceil($excess / $next_stage)))}]
    if {$setup ne "INF"} {
        set count [expr {min($count, max(0, int(floor(($setup - $setup_floor) / $next_stage))))}]
    }
    utl::info FLW 1014 [format "%s: latest register %.1f ps, %.1f ps over the ceiling; %d balance stages,\
 inputs' setup %s; %d stages taken out." $tile_name $latest_register $excess $available $setup $count]
    if {$count > 0} {
        clock_bypass $head $count
        lappend bypasses [list $head $count]
    }
}

lassign [summary before] mean latest
set flat_low [expr {$latest - $skew_target}]
set ceiling [expr {min($latest, $::env(TOP_CLOCK_CEILING))}]
set port_low [expr {$mean - $port_window}]
set port_high [expr {$mean + $port_window}]
utl::info FLW 1003 [format "Targets: every register from %.1f to %.1f ps, port registers from %.1f to %.1f ps." \
    $flat_low $ceiling $port_low $port_high]

# The delay that a number of stages gives, as counted here
proc stages_delay {stages} {
    global first_stage next_stage
    if {$stages == 0} {
        return 0.0
    }
    return [expr {$first_stage + ($stages - 1) * $next_stage}]
}
# The fewest stages that reach the wish, or the most that the allowance takes
# if those are fewer. A wish under TOP_CLOCK_MIN_WISH is left.
proc stage_count {wish allow} {
    global max_stages
    if {$wish < $::env(TOP_CLOCK_MIN_WISH)} {
        return 0
    }
    set stages 0
    while {$stages < $max_stages && [stages_delay [expr {$stages + 1}]] <= $allow
           && [stages_delay $stages] < $wish} {
        incr stages
    }
    return $stages
}

# Band registers: the wish and the allowance of each
set info [dict create]
set wished 0
foreach pin $band {
    set cell [get_cells -of_objects $pin]
    set name [get_full_name $cell]
    set a [arrival $pin]
    set is_port [dict exists $port_cells $name]
    set wish 0.0
    if {$a < $flat_low} {
        set wish [expr {$flat_low - $a}]
    }
    if {$is_port && $a < $port_low} {
        set wish [expr {max($wish, $port_low - $a)}]
    }
    set inputs [data_pins $cell]
    set setup [worst $inputs slack_max]
    set hold [worst $inputs slack_min]
    set setup_wish 0.0
    if {$setup ne "INF" && $setup < $setup_floor} {
        set setup_wish [expr {$setup_floor - $setup}]
        if {$hold ne "INF"} {
            set setup_wish [expr {min($setup_wish, $hold - $hold_target)}]
        }
    }
    set allow [expr {$ceiling - $a}]
    if {$wish <= 0.0 && $setup_wish > 0.0} {
        # Moved for setup alone: the hold target bounds the move, since a delay
        # cell for hold would take the gain back.
        set allow [expr {min($allow, $hold - $hold_target)}]
    }
    set place_wish $wish
    set wish [expr {max($wish, $setup_wish)}]
    if {$wish > 0.0} {
        incr wished
    }
    if {$is_port} {
        set allow [expr {min($allow, $port_high - $a)}]
    }
    set launch [worst [pins_of $cell output] slack_max]
    if {$launch ne "INF"} {
        set allow [expr {min($allow, $launch - $setup_floor)}]
    }
    dict set info [get_full_name $pin] [list $a $wish $place_wish $allow]
}

# Leaf nets
# Where every sink of a leaf net can take the stages that its latest-wishing
# sink needs, the stages go behind the leaf's buffer, in front of all its
# sinks. In front of the buffer they would reroute the net above the leaf: in
# release-007 one such net (clknet_5_3__leaf_clock_column_3_net_regs, nine
# loads across the crowded east of the band) came back from the ECO route with
# 42 ps of wire delay and 132 ps of slew, and crossbar registers below it
# reached 619 to 631 ps. Otherwise the wishing sinks move behind stages of
# their own. The sinks left on such a leaf then see a lighter net: in a first build of this
# ECO they came up to 10.5 ps earlier, so every sink within
# TOP_CLOCK_SPLIT_MARGIN of the target moves with them.
# Sinks that move apart came out later than counted here where their stage
# sits in the crowded east of the band: in release-008 those groups reached up
# to 24.5 ps past the plan (crossbar.queue[3] offer_word registers at 610.3 ps
# against 585.8 ps planned), while whole leaves came within 4.4 ps. Their
# allowance is TOP_CLOCK_SPLIT_ALLOWANCE_MARGIN smaller.
proc leaf_driver {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return $iterm
        }
    }
    return "NULL"
}
set leaves [dict create]
foreach pin_name [dict keys $info] {
    set net [[sta::sta_to_db_pin [get_pins $pin_name]] getNet]
    dict lappend leaves [$net getName] $pin_name
}
set leaf_groups {}
set groups [dict create]
set unmoved {}
set split_margin $::env(TOP_CLOCK_SPLIT_MARGIN)
set split_allowance_margin $::env(TOP_CLOCK_SPLIT_ALLOWANCE_MARGIN)
foreach net_name [lsort [dict keys $leaves]] {
    set sinks [lsort [dict get $leaves $net_name]]
    set wish 0.0
    set allow INF
    foreach pin_name $sinks {
        lassign [dict get $info $pin_name] a sink_wish place_wish sink_allow
        set wish [expr {max($wish, $sink_wish)}]
        set allow [expr {$allow eq "INF" ? $sink_allow : min($allow, $sink_allow)}]
    }
    if {$wish < $::env(TOP_CLOCK_MIN_WISH)} {
        continue
    }
    set net [$block findNet $net_name]
    set driver [leaf_driver $net]
    set loads [expr {[llength [$net getITerms]] - 1}]
    set stages [stage_count $wish $allow]
    if {$stages > 0 && $driver ne "NULL" && $loads == [llength $sinks]
        && [[$driver getInst] findITerm A] ne "NULL"} {
        lappend leaf_groups [list [[$driver getInst] getName] $stages $net_name [llength $sinks]]
        continue
    }
    foreach pin_name $sinks {
        lassign [dict get $info $pin_name] a sink_wish place_wish sink_allow
        if {$a < $flat_low + $split_margin} {
            set sink_wish [expr {max($sink_wish, $flat_low + $split_margin - $a)}]
        }
        if {$sink_wish < $::env(TOP_CLOCK_MIN_WISH)} {
            continue
        }
        set sink_allow [expr {$sink_allow - $split_allowance_margin}]
        set sink_stages [stage_count $sink_wish $sink_allow]
        if {$sink_stages == 0} {
            if {$place_wish >= $::env(TOP_CLOCK_MIN_WISH)} {
                lappend unmoved [list $a $pin_name $place_wish $sink_allow]
            }
            continue
        }
        dict lappend groups [list $net_name $sink_stages] $pin_name
    }
}
utl::info FLW 1004 "$wished band registers wish a later clock: [llength $leaf_groups] leaf nets move whole,\
 [dict size $groups] groups of sinks move apart; [llength $unmoved] early registers stay for want of allowance."
foreach entry [lrange [lsort -real -index 0 $unmoved] 0 19] {
    lassign $entry a name wish allow
    utl::info FLW 1009 [format "%s at %.1f ps stays: wish %.1f ps, allowance %.1f ps." $name $a $wish $allow]
}

set plan [open $::env(RESULTS_DIR)/5_route_eco_cells.tcl w]
puts $plan "# Clock ECO of the routed top, written by flow/top/eco_clock_plan.tcl"
puts $plan "# clock_bypass: balance stages taken out in front of a tile's feed head."
puts $plan "# clock_stages: a buffer in front of the given load pins at their centre, then more in"
puts $plan "# front of it up to the stage count; the new nets are clock nets."
puts $plan $bypass_proc
foreach bypass $bypasses {
    puts $plan [list clock_bypass {*}$bypass]
}
puts $plan {proc clock_stages {cell pins name stages} {
    eco_split $cell $pins $name
    set inst [lindex $::new_cells end]
    [[$inst findITerm Y] getNet] setSigType CLOCK
    for {set stage 1} {$stage < $stages} {incr stage} {
        eco_insert $cell [$inst getName]/A ${name}_$stage
        set inst [lindex $::new_cells end]
        [[$inst findITerm Y] getNet] setSigType CLOCK
    }
}}

# The same insertions in this session, to measure them
proc clock_stages_here {cell pins name stages} {
    set sta_pins [get_pins $pins]
    set x 0
    set y 0
    foreach pin $sta_pins {
        lassign [[sta::sta_to_db_pin $pin] getAvgXY] found pin_x pin_y
        incr x $pin_x
        incr y $pin_y
    }
    set sta_inst [insert_buffer -buffer_cell $cell -load_pins $sta_pins -buffer_name $name -net_name ${name}_net]
    set inst [$::block findInst [get_full_name $sta_inst]]
    $inst setLocation [expr {$x / [llength $sta_pins]}] [expr {$y / [llength $sta_pins]}]
    for {set stage 1} {$stage < $stages} {incr stage} {
        set sta_inst [insert_buffer -buffer_cell $cell -load_pins [get_pins [$inst getName]/A] \
            -buffer_name ${name}_$stage -net_name ${name}_${stage}_net]
        set inst [$::block findInst [get_full_name $sta_inst]]
    }
}

set index 0
foreach entry $leaf_groups {
    lassign $entry driver_name stages net_name count
    set name clock_eco_$index
    set pin [lindex [dict get $leaves $net_name] 0]
    set before [arrival [get_pins $pin]]
    set sinks [lsort [dict get $leaves $net_name]]
    clock_stages_here $buffer $sinks $name $stages
    utl::info FLW 1011 [format "%s: %d sinks, %d stages behind %s, %s from %.1f to %.1f ps." $net_name \
        $count $stages $driver_name $pin $before [arrival [get_pins $pin]]]
    puts $plan [list clock_stages $buffer $sinks $name $stages]
    incr index
}
foreach key [lsort [dict keys $groups]] {
    lassign $key net_name stages
    set pins [lsort [dict get $groups $key]]
    set name clock_eco_$index
    set before [arrival [get_pins [lindex $pins 0]]]
    clock_stages_here $buffer $pins $name $stages
    utl::info FLW 1005 [format "%s: %d sinks behind %d stages, %s from %.1f to %.1f ps." $net_name \
        [llength $pins] $stages [lindex $pins 0] $before [arrival [get_pins [lindex $pins 0]]]]
    puts $plan [list clock_stages $buffer $pins $name $stages]
    incr index
}
utl::info FLW 1006 "$index leaf nets and groups of band registers get clock stages."

# Tiles: the earliest register of each at the skew target, within the setup
# floor of the paths from the tile's outputs
set tile_names {}
foreach pin $tiles {
    lappend tile_names [get_full_name $pin]
}
foreach pin_name [lsort $tile_names] {
    set pin [get_pins $pin_name]
    set cell [get_cells -of_objects $pin]
    set a [arrival $pin]
    set wish [expr {$flat_low - ($a + $tile_earliest)}]
    set allow [expr {$ceiling - ($a + $tile_latest)}]
    set launch [worst [pins_of $cell output] slack_max]
    if {$launch ne "INF"} {
        set allow [expr {min($allow, $launch - $setup_floor)}]
    }
    set stages [stage_count $wish $allow]
    utl::info FLW 1007 [format "%s: wish %.1f ps, allowance %.1f ps (outputs' setup %s), %d stages." \
        [get_full_name $pin] $wish $allow $launch $stages]
    if {$stages == 0} {
        continue
    }
    set name clock_eco_$index
    clock_stages_here $buffer [list [get_full_name $pin]] $name $stages
    puts $plan [list clock_stages $buffer [list [get_full_name $pin]] $name $stages]
    incr index
}
close $plan

summary after
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_check_types -max_slew -max_capacitance -violators
file delete $plan_spef
