# Repair on the routed tile by threshold swaps only
# A swap between the L, R and SL flavors keeps the footprint and pins, so the
# routed wires stay valid and only the GDS is written again. This session
# times the routed database TILE_ECO_INPUT on extracted wires and writes the
# swaps to the script TILE_ECO_SWAPS. Extraction drops the router's patches
# from the database, so eco_apply.tcl makes the swaps in a fresh session.
# The stage runs twice: on the tile as detailed routing left it, and again
# after the cell ECO (eco_route.tcl) has routed its new nets.

source $::env(SCRIPTS_DIR)/load.tcl
load_design $::env(TILE_ECO_INPUT) 5_route.sdc
set db [ord::get_db]

set ::clock_tree_built 1
read_sdc $::env(TILE_SDC)
set_propagated_clock [all_clocks]

# Extracted wires, one read per corner
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
set eco_spef $::env(RESULTS_DIR)/5_route_eco.spef
write_spef $eco_spef
foreach corner {slow fast} {
    read_spef -corner $corner $eco_spef
}
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_check_types -max_slew -violators

set swap_script [open $::env(RESULTS_DIR)/$::env(TILE_ECO_SWAPS) w]

# Cells of the clock network are never swapped: the tree is balanced on
# their delays.
proc in_clock_network {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"
            && [[$iterm getNet] getSigType] eq "CLOCK"} {
            return 1
        }
    }
    return 0
}

proc swap_flavor {inst flavor} {
    if {[in_clock_network $inst]} {
        return 0
    }
    set name [[$inst getMaster] getName]
    if {![regexp {^(.*)_ASAP7_75t_(L|R|SL)$} $name -> base old] || $old eq $flavor} {
        return 0
    }
    set master [$::db findMaster ${base}_ASAP7_75t_$flavor]
    if {$master eq "NULL"} {
        return 0
    }
    $inst swapMaster $master
    puts $::swap_script [list swap_master [$inst getName] [$master getName]]
    return 1
}

proc driver_of {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return [$iterm getInst]
        }
    }
    return "NULL"
}

# Slew
# The router's wires left a wide net over the 320 ps slew limit at every
# corner. Its driver goes to SLVT, which drives harder, though most of that
# slew is in the wire.
set report $::env(RESULTS_DIR)/5_route_eco_slew.rpt
report_check_types -max_slew -violators > $report
set stream [open $report]
set slew_swaps 0
foreach line [split [read $stream] "\n"] {
    if {![regexp {^(\S+)\s+[0-9.]+\s+[0-9.]+\s+-[0-9.]+ \(VIOLATED\)} $line -> pin_name]} {
        continue
    }
    # The report prints the timer's pin names, which the database reads differently.
    set pin [get_pins -quiet $pin_name]
    if {[llength $pin] != 1} {
        utl::error FLW 965 "Slew report pin $pin_name not found."
    }
    set iterm [sta::sta_to_db_pin $pin]
    if {[$iterm getNet] eq "NULL"} {
        continue
    }
    set driver [driver_of [$iterm getNet]]
    if {$driver ne "NULL"} {
        incr slew_swaps [swap_flavor $driver SL]
    }
}
close $stream
utl::info FLW 961 "$slew_swaps slew drivers swapped to SLVT."

# Hold at output ports
# The scan wires that pass straight through from the upper neighbour lost
# about 16 ps of hold at the fast corner in detailed routing. The buffers on
# each such path go to RVT, the slowest flavor, as long as the port keeps its
# setup slack.
set hold_swaps 0
foreach port [get_ports -filter "direction == output"] {
    set slack [get_property $port slack_min]
    if {$slack eq "INF" || $slack >= 0} {
        continue
    }
    set swapped {}
    set bterm [[ord::get_db_block] findBTerm [get_property $port name]]
    set net [$bterm getNet]
    while {$net ne "NULL" && [llength [$net getBTerms]] <= 1} {
        set driver [driver_of $net]
        if {$driver eq "NULL" || ![regexp {^(BUF|HB)} [[$driver getMaster] getName]]} {
            break
        }
        set old [[$driver getMaster] getName]
        if {[swap_flavor $driver R]} {
            lappend swapped [list $driver $old]
        }
        set net [[$driver findITerm A] getNet]
        if {[llength [$net getBTerms]] > 0} {
            break
        }
    }
    if {[get_property $port slack_max] < 0} {
        foreach entry $swapped {
            lassign $entry driver old
            $driver swapMaster [$::db findMaster $old]
            puts $::swap_script [list swap_master [$driver getName] $old]
        }
        continue
    }
    incr hold_swaps [llength $swapped]
}
utl::info FLW 962 "$hold_swaps buffers on output port paths swapped to RVT."

# Setup by swaps
# Each cell on a setup path under the ECO's setup floor moves one flavor
# faster (R to L, L to SL), so that setup keeps that margin through the
# reroute. A swap is undone when the worst hold slack through the cell falls
# below the ECO's hold target, or below what it was, since the faster cell
# also shortens the paths that meet hold with little room (the lane inputs
# behind their hold buffers).
proc faster_flavor {name} {
    if {[regexp {_ASAP7_75t_R$} $name]} {
        return L
    }
    if {[regexp {_ASAP7_75t_L$} $name]} {
        return SL
    }
    return ""
}

# Paths go stale once a cell changes, so the output pins of their cells are
# listed first. Pins are kept as timing objects: a name with brackets reads
# differently in the timer and in the database.
proc path_output_pins {delay slack_max} {
    set pins {}
    set names {}
    foreach path_end [find_timing_paths -path_delay $delay -slack_max $slack_max -group_path_count 1000 -endpoint_path_count 1] {
        foreach point [get_property $path_end points] {
            set pin [get_property $point pin]
            if {[get_property $pin is_port] || [get_property $pin direction] ne "output"} {
                continue
            }
            set name [get_full_name $pin]
            if {![dict exists $names $name]} {
                dict set names $name 1
                lappend pins $pin
            }
        }
    }
    return $pins
}

proc slack_at {pin delay} {
    set slack [get_property $pin slack_$delay]
    if {$slack eq "INF"} {
        return INF
    }
    return $slack
}

# A swap on the cell of each pin, kept while the other side's slack at the
# pin stays at least min(floor, what it was).
proc swap_along {pins direction floor} {
    set count 0
    if {$direction eq "faster"} {
        set guard min
    } else {
        set guard max
    }
    foreach pin $pins {
        set inst [[sta::sta_to_db_pin $pin] getInst]
        set old [[$inst getMaster] getName]
        set flavor [${direction}_flavor $old]
        set before [slack_at $pin $guard]
        if {$flavor eq "" || $before eq "INF" || ![swap_flavor $inst $flavor]} {
            continue
        }
        if {[slack_at $pin $guard] < min($floor, $before)} {
            $inst swapMaster [$::db findMaster $old]
            puts $::swap_script [list swap_master [$inst getName] $old]
            continue
        }
        incr count
    }
    return $count
}

set setup_swaps [swap_along [path_output_pins max $::env(TILE_ECO_SETUP_FLOOR)] faster \
    $::env(TILE_ECO_HOLD_TARGET)]
utl::info FLW 963 "$setup_swaps cells on setup paths swapped one flavor faster."

# Hold by swaps
# Rerouting moves each path's delay by a few ps. Each cell on a path that
# misses hold moves one flavor slower (SL to L, L to R), and the swap is
# undone when the setup slack at its output falls below the ECO's setup
# floor, or below what it was.
proc slower_flavor {name} {
    if {[regexp {_ASAP7_75t_SL$} $name]} {
        return L
    }
    if {[regexp {_ASAP7_75t_L$} $name]} {
        return R
    }
    return ""
}

set internal_hold_swaps [swap_along [path_output_pins min 0] slower $::env(TILE_ECO_SETUP_FLOOR)]
utl::info FLW 964 "$internal_hold_swaps cells on hold paths swapped one flavor slower."

report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_check_types -max_slew -violators
report_checks -path_delay min -group_path_count 12 -endpoint_path_count 1 -format end -slack_max 0

close $swap_script
file delete $eco_spef
