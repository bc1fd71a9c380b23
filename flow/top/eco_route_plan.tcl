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

# Setup by sizing
# On top-031's routed top the last setup misses at sign-off were input paths,
# rec_ready[1] into record_column[1].edge_buffer and req_valid into the
# feeder's free_slots (-12.6 ps at SS), through weak drivers of wide nets: a
# BUFx3 with 36 loads gave its loads 152 ps of slew, and the AND3x1 behind it
# took 104 ps. Threshold swaps do not mend a weak driver. Here the resizer
# sizes cells up on the paths under the setup floor, with the hold cells above
# already in this session, and each new size goes into the plan. The route
# session swaps the master, lets the cell move to a legal site and routes its
# nets again.
set masters [dict create]
foreach inst [$block getInsts] {
    dict set masters [$inst getName] [[$inst getMaster] getName]
}
# The session has no cells barred yet; the flow's list holds here as in every stage.
set_dont_use $::env(DONT_USE_CELLS)

# Drivers of grouped nets
# Once all loads of a wide net sit behind buffers at their groups' centres, the
# driver's own net runs to those buffers. In release-007 two INVx1 drivers were
# left with one buffer 67 and 70 um away, and their nets read 425 and 490 ps of
# slew at sign-off. A driver weaker than x4 whose farthest buffer lies beyond
# TOP_ECO_SLEW_DRIVER_REACH is sized up to the x4 of its kind (x3 or x2 where
# none exists) here, so that the setup repair below sees it and the plan carries
# it as an eco_resize.
proc drive_variant {master} {
    if {![regexp {^(.+)x([0-9]+)(_ASAP7_.+)$} [$master getName] -> kind size suffix]} {
        return "NULL"
    }
    foreach strength {4 3 2} {
        set variant [[ord::get_db] findMaster ${kind}x${strength}${suffix}]
        if {$strength > $size && $variant ne "NULL"} {
            return $variant
        }
    }
    return "NULL"
}
set reach [expr {$::env(TOP_ECO_SLEW_DRIVER_REACH) * [$block getDbUnitsPerMicron]}]
set repeat_reach [expr {$::env(TOP_ECO_SLEW_REPEAT_REACH) * [$block getDbUnitsPerMicron]}]
set strengthened 0
set repeats {}
foreach net_name [lsort [dict keys $slew_loads]] {
    set net [$block findNet $net_name]
    set driver "NULL"
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            set driver $iterm
        }
    }
    if {$driver eq "NULL"} {
        continue
    }
    lassign [$driver getAvgXY] found driver_x driver_y
    set farthest 0
    foreach iterm [$net getITerms] {
        set buffer [$iterm getInst]
        if {![string match slew_eco_* [$buffer getName]]} {
            continue
        }
        set x 0
        set y 0
        set loads 0
        foreach load [[[$buffer findITerm Y] getNet] getITerms] {
            if {[$load isInputSignal]} {
                lassign [$load getAvgXY] found load_x load_y
                incr x $load_x
                incr y $load_y
                incr loads
            }
        }
        set x [expr {$x / $loads}]
        set y [expr {$y / $loads}]
        set distance [expr {abs($x - $driver_x) + abs($y - $driver_y)}]
        set farthest [expr {max($farthest, $distance)}]
        # A group beyond TOP_ECO_SLEW_REPEAT_REACH gets its buffer halfway
        # between the driver and the group's centre. In release-008 an INVx4 on
        # such a net still gave 422.6 ps at sign-off: its one buffer sat at the
        # group 67.6 um away, and the ECO route took 199 um of wire to reach it.
        if {$distance > $repeat_reach} {
            set mid_x [expr {($x + $driver_x) / 2}]
            set mid_y [expr {($y + $driver_y) / 2}]
            $buffer setLocation $mid_x $mid_y
            set first_load [lindex [[[$buffer findITerm Y] getNet] getITerms] 0]
            foreach load [[[$buffer findITerm Y] getNet] getITerms] {
                if {[$load isInputSignal]} {
                    set first_load $load
                    break
                }
            }
            lappend repeats [list "[[$first_load getInst] getName]/[[$first_load getMTerm] getName]" $mid_x $mid_y]
            utl::info FLW 996 [format "%s: buffer %s %.1f um from the driver, placed halfway." $net_name \
                [$buffer getName] [expr {$distance / double([$block getDbUnitsPerMicron])}]]
        }
    }
    set cell [$driver getInst]
    set stronger [drive_variant [$cell getMaster]]
    if {$farthest > $reach && $stronger ne "NULL"} {
        utl::info FLW 994 [format "%s: driver %s (%s) %.1f um from its farthest buffer, sized to %s." $net_name \
            [$cell getName] [[$cell getMaster] getName] [expr {$farthest / double([$block getDbUnitsPerMicron])}] \
            [$stronger getName]]
        $cell swapMaster $stronger
        incr strengthened
    }
}
utl::info FLW 995 "$strengthened drivers of grouped nets sized up."

# Clock leaves over the slew target
# Release-008 failed sign-off's clock slew at TT on three crossbar registers of
# clknet_leaf_351_clock_column_3_net_regs (61.5 ps against 60): its BUFx8
# gave its 20 sinks 74.8 ps at the slow corner under the crowded east of the
# band. The driver of a leaf whose register clock pins read over
# TOP_ECO_CLOCK_SIZE_SLEW here is sized up one step of CLOCK_SIZES; the
# stronger buffer brings those sinks a few ps earlier.
set clock_sizes {BUFx4_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx10_ASAP7_75t_L \
    BUFx12_ASAP7_75t_L BUFx12f_ASAP7_75t_L BUFx16f_ASAP7_75t_L}
set clock_sized 0
foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK"} {
        continue
    }
    set driver "NULL"
    set worst 0.0
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            set driver $iterm
            continue
        }
        if {[[$iterm getMTerm] getSigType] ne "CLOCK" || [[[$iterm getInst] getMaster] isBlock]} {
            continue
        }
        set pin [get_pins -quiet "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
        if {[llength $pin] == 1} {
            set worst [expr {max($worst, [get_property $pin slew_max])}]
        }
    }
    if {$driver eq "NULL" || $worst <= $::env(TOP_ECO_CLOCK_SIZE_SLEW)} {
        continue
    }
    set cell [$driver getInst]
    set step [lsearch -exact $clock_sizes [[$cell getMaster] getName]]
    if {$step < 0 || $step == [llength $clock_sizes] - 1} {
        utl::info FLW 997 [format "%s: clock slew %.1f ps, driver %s (%s) not sized." [$net getName] $worst \
            [$cell getName] [[$cell getMaster] getName]]
        continue
    }
    set stronger [lindex $clock_sizes [expr {$step + 1}]]
    utl::info FLW 998 [format "%s: clock slew %.1f ps, driver %s sized from %s to %s." [$net getName] $worst \
        [$cell getName] [[$cell getMaster] getName] $stronger]
    $cell swapMaster [[ord::get_db] findMaster $stronger]
    incr clock_sized
}
utl::info FLW 999 "$clock_sized clock drivers sized up."

# Late clock leaves
# Release-010 missed the flat insertion limit (595 ps) by 0.1 ps on the
# registers of a column-2 leaf that the clock ECO had not touched. Release-011
# sized that leaf's parent, a BUFx12 driving 17 leaf buffers, to BUFx16f at
# 589.8 ps: legalization moved it 3.1 um, the router gave its net a new tree
# (23.7 ps of wire against 12.9), and the leaf came to 598.9 ps. A leaf that no
# ECO touches moved 0.5 ps between the second round's plan and sign-off there.
# So only leaves whose latest register reads past TOP_ECO_CLOCK_LATE, close to
# the limit, are sized, each at its own driver, whose net is short; the parent
# is sized only when that driver is already the last of clock_sizes. Leaves are
# listed first, so that no sizing moves the others.
proc net_driver {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return [$iterm getInst]
        }
    }
    return "NULL"
}
set late_leaves {}
foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK"} {
        continue
    }
    set latest 0.0
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal] || [[$iterm getMTerm] getSigType] ne "CLOCK"
            || [[[$iterm getInst] getMaster] isBlock]} {
            continue
        }
        set pin [get_pins -quiet "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
        if {[llength $pin] == 1} {
            set latest [expr {max($latest, [get_property $pin arrival_max_rise])}]
        }
    }
    set leaf [net_driver $net]
    if {$latest <= $::env(TOP_ECO_CLOCK_LATE) || $leaf eq "NULL"} {
        continue
    }
    set input [$leaf findITerm A]
    set parent "NULL"
    if {$input ne "NULL" && [$input getNet] ne "NULL"} {
        set parent [net_driver [$input getNet]]
    }
    lappend late_leaves [list $leaf $latest $parent]
}
set strongest [lindex $clock_sizes end]
set late_cells [dict create]
foreach entry $late_leaves {
    lassign $entry leaf latest parent
    set cell $leaf
    if {[[$leaf getMaster] getName] eq $strongest && $parent ne "NULL"} {
        set cell $parent
    }
    if {![dict exists $late_cells [$cell getName]]} {
        dict set late_cells [$cell getName] [list $cell $latest]
    }
}
set late_sized 0
dict for {name entry} $late_cells {
    lassign $entry cell latest
    set old [[$cell getMaster] getName]
    if {[lsearch -exact $clock_sizes $old] < 0 || $old eq $strongest} {
        utl::info FLW 1016 [format "%s (%s): a leaf at or below it reads %.1f ps; not sized." $name $old $latest]
        continue
    }
    utl::info FLW 1017 [format "%s: a leaf at or below it reads %.1f ps; sized from %s to %s." $name $latest $old $strongest]
    $cell swapMaster [[ord::get_db] findMaster $strongest]
    incr late_sized
}
utl::info FLW 1018 "$late_sized clock buffers above late leaves sized up."

# The last round's plan sizes to TOP_ECO_SIZE_MARGIN (mk/top.mk), the first to the setup floor.
if {[info exists ::env(TOP_ECO_SIZE_MARGIN)]} {
    set size_margin $::env(TOP_ECO_SIZE_MARGIN)
} else {
    set size_margin $setup_floor
}
utl::info FLW 1015 "Setup sizing to a margin of $size_margin ps."
repair_timing -setup -sequence sizeup -setup_margin $size_margin -skip_pin_swap -skip_gate_cloning \
    -skip_buffering -skip_buffer_removal -skip_last_gasp -skip_vt_swap -skip_crit_vt_swap
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1

set plan [open $::env(RESULTS_DIR)/5_route_eco_cells.tcl a]
puts $plan "# Cells sized up on setup paths, written by flow/top/eco_route_plan.tcl"
puts $plan {proc eco_resize {inst_name master} {
    set inst [$::block findInst $inst_name]
    if {$inst eq "NULL"} {
        utl::error FLW 992 "ECO resize: instance $inst_name not found."
    }
    set old [[$inst getMaster] getName]
    $inst swapMaster [[ord::get_db] findMaster $master]
    $inst setPlacementStatus PLACED
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        # A sized cell may move when legalized, so its clock net is routed again too.
        if {$net ne "NULL" && ![$net isSpecial] && [$net getSigType] in {SIGNAL CLOCK}} {
            lappend ::touched $net
        }
    }
    lappend ::new_cells $inst
    utl::info FLW 993 "$inst_name sized from $old to $master."
}}
puts $plan {# A wide net's buffer moved to the given point: the cell that now drives the load pin.
proc eco_place_driver {load_pin x y} {
    set iterm [sta::sta_to_db_pin [get_pins $load_pin]]
    foreach driver [[$iterm getNet] getITerms] {
        if {[$driver isOutputSignal]} {
            [$driver getInst] setLocation $x $y
            utl::info FLW 989 "[[$driver getInst] getName] placed at ($x, $y)."
            return
        }
    }
    utl::error FLW 988 "ECO place: no driver of $load_pin."
}}
foreach entry $repeats {
    puts $plan [list eco_place_driver {*}$entry]
}
set resized 0
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $masters $name] && [dict get $masters $name] ne [[$inst getMaster] getName]} {
        puts $plan [list eco_resize $name [[$inst getMaster] getName]]
        incr resized
    }
}
close $plan
utl::info FLW 991 "$resized cells sized up on setup paths."
