# Timing repair after the clock tree

# Port budgets count from the tree's mean arrival, which exists only now, so
# the constraints are read again before repair.
set ::clock_tree_built 1
read_sdc $::env(TILE_SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# Slew with the margin of backend.mk (TILE_SLEW_MARGIN, percent)
# In tile-009 a BUFx10 from placement drove 101 pins at up to 397 ps after
# routing against 320 ps, while the placement estimate had it under the
# limit. Slew is repaired here with a margin, so that such nets are split
# before they are routed.
repair_design -slew_margin $::env(TILE_SLEW_MARGIN) -verbose

repair_timing_helper -setup

# Hold with the HB delay cells
# The platform's *xp* pattern bars the HB cells, which give hold repair about
# twice the delay per area of a BUFx2. With BUFx2 alone the scan chains and
# lane inputs took 8.9% of the cell area, over the 8% limit, so the HB cells
# are freed for this pass only.
set delay_cells [get_lib_cells */HB*_ASAP7_75t_*]
unset_dont_use $delay_cells
repair_timing_helper -hold

# Hold on the scan feedthroughs
# repair_timing leaves hold at output ports alone (RSZ-0064), and in tile-009
# the paths from up_scan_out to ft_scan_out and from scan_en to up_scan_en
# missed hold at the fast corner by up to 15 ps after routing. A delay cell
# goes in front of each such port until its hold slack reaches
# TILE_PORT_HOLD_MARGIN, as long as its setup slack stays above
# TILE_PORT_SETUP_FLOOR.
proc tile_port_slack {port delay} {
    set paths [find_timing_paths -to $port -path_delay $delay -group_path_count 1]
    if {[llength $paths] == 0} {
        error "port hold: no $delay path to [get_full_name $port]"
    }
    return [get_property [lindex $paths 0] slack]
}

proc tile_port_hold {margin floor} {
    set added 0
    foreach port [get_ports {ft_scan_out[*] up_scan_en}] {
        set name [get_full_name $port]
        for {set round 0} {$round < 4} {incr round} {
            set hold [tile_port_slack $port min]
            set setup [tile_port_slack $port max]
            if {$hold >= $margin} {
                break
            }
            if {$setup < $floor} {
                puts "port hold: $name left at [format %.1f $hold] ps, setup [format %.1f $setup] ps"
                break
            }
            # insert_buffer crashes on a port load unless it is given both names
            insert_buffer -buffer_cell HB1xp67_ASAP7_75t_R -load_pins [list $name] \
                -buffer_name port_hold_$added -net_name port_hold_net_$added
            estimate_parasitics -placement
            incr added
        }
        puts [format "port hold: %s hold %.1f ps, setup %.1f ps" $name \
                  [tile_port_slack $port min] [tile_port_slack $port max]]
    }
    puts "port hold: $added delay cells in front of scan feedthrough ports"
}
tile_port_hold $::env(TILE_PORT_HOLD_MARGIN) $::env(TILE_PORT_SETUP_FLOOR)
set_dont_use $delay_cells

detailed_placement
check_placement -verbose
estimate_parasitics -placement

source $::env(TILE_DIR)/summary.tcl
tile_summary $::env(REPORTS_DIR)/4_tile_summary.rpt
