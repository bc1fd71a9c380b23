# Last repair on the routed tile, by threshold swaps only
# A swap between the L, R and SL flavors keeps the footprint and pins, so the
# routed wires stay valid and only the GDS is written again. This session
# times the routed copy on extracted wires and writes the swaps to a script.
# Extraction drops the router's patches from the database, so eco_apply.tcl
# makes the swaps in a fresh session and writes 5_route.odb.

source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_route_routed.odb 5_route.sdc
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

set swap_script [open $::env(RESULTS_DIR)/5_route_eco_swaps.tcl w]

proc swap_flavor {inst flavor} {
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
    set iterm [[ord::get_db_block] findITerm $pin_name]
    if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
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
# Each cell on a failing setup path moves one flavor faster (R to L, L to
# SL). A swap is undone when the worst hold slack through the cell falls below
# zero, or below what it was, since the faster cell also shortens the paths
# that meet hold with little room (the lane inputs behind their hold buffers).
proc faster_flavor {name} {
    if {[regexp {_ASAP7_75t_R$} $name]} {
        return L
    }
    if {[regexp {_ASAP7_75t_L$} $name]} {
        return SL
    }
    return ""
}

# Paths go stale once a cell changes, so their cells are listed first.
set setup_cells {}
foreach path_end [find_timing_paths -path_delay max -slack_max 0 -group_path_count 1000 -endpoint_path_count 1] {
    foreach point [get_property $path_end points] {
        set pin [get_property $point pin]
        if {![get_property $pin is_port] && [get_property $pin direction] eq "output"} {
            regsub {/[^/]+$} [get_full_name $pin] {} inst_name
            if {[lsearch -exact $setup_cells $inst_name] < 0} {
                lappend setup_cells $inst_name
            }
        }
    }
}

proc hold_through {inst_name} {
    set worst INF
    foreach pin [get_pins -of_objects [get_cells $inst_name] -filter "direction == output"] {
        set slack [get_property $pin slack_min]
        if {$slack ne "INF" && ($worst eq "INF" || $slack < $worst)} {
            set worst $slack
        }
    }
    return $worst
}

set setup_swaps 0
foreach inst_name $setup_cells {
    set inst [[ord::get_db_block] findInst $inst_name]
    set old [[$inst getMaster] getName]
    set flavor [faster_flavor $old]
    set before [hold_through $inst_name]
    if {$flavor eq "" || $before eq "INF" || ![swap_flavor $inst $flavor]} {
        continue
    }
    set after [hold_through $inst_name]
    if {$after < min(0.0, $before)} {
        $inst swapMaster [$::db findMaster $old]
        puts $::swap_script [list swap_master $inst_name $old]
        continue
    }
    incr setup_swaps
}
utl::info FLW 963 "$setup_swaps cells on setup paths swapped one flavor faster."

report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_check_types -max_slew -violators
report_checks -path_delay min -group_path_count 12 -endpoint_path_count 1 -format end -slack_max 0

close $swap_script
file delete $eco_spef
