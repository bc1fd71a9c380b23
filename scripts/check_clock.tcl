# Flat clock and timing figures of one corner, run in sta by check_clock.sh

set corner $::env(CHECK_CORNER)

foreach lib $::env(CHECK_LIBS) {
    read_liberty $lib
}
foreach netlist $::env(CHECK_NETLISTS) {
    read_verilog $netlist
}
link_design $::env(CHECK_TOP)

# Parasitics
# The top's SPEF covers its own nets, and each hardened block's SPEF is read
# once for every instance of that block.
read_spef $::env(CHECK_TOP_SPEF)
set block_instances 0
set block_names {}
foreach {module spef} $::env(CHECK_BLOCK_SPEFS) {
    set instances [get_cells -hierarchical -filter "ref_name == $module" *]
    if {![llength $instances]} {
        puts "FAIL parasitics $corner: no instance of $module in $::env(CHECK_TOP)"
        exit 1
    }
    foreach instance $instances {
        read_spef -path [get_full_name $instance] $spef
        dict set block_names [get_full_name $instance] 1
        incr block_instances
    }
}

# Constraints as after the clock tree
set ::clock_tree_built 1
read_sdc $::env(CHECK_SDC)
set_propagated_clock [all_clocks]

set failures 0
proc result {ok name detail} {
    global failures
    if {$ok} {
        puts "PASS $name: $detail"
    } else {
        puts "FAIL $name: $detail"
        incr failures
    }
}

# Clock arrival at every core register
# Macro clock pins are left out: the SRAMs hang on an earlier tap on purpose.
set clock [get_clocks clk]
if {$clock eq ""} {
    puts "FAIL clock $corner: no clock clk in the constraints"
    exit 1
}
set arrivals {}
set block_arrivals {}
set unclocked {}
set pin_arrivals {}
foreach pin [all_registers -clock $clock -clock_pins] {
    if {[string match fakeregfile* [get_property [get_cells -of_objects $pin] ref_name]]} continue
    set arrival [get_property $pin arrival_max_rise]
    if {![string is double -strict $arrival]} {
        lappend unclocked [get_full_name $pin]
        continue
    }
    lappend arrivals $arrival
    lappend pin_arrivals [list $arrival [get_full_name $pin]]
    # A register inside a block instance has that instance's name before the
    # first divider of its own name; every pin name has a divider.
    set register [get_full_name [get_cells -of_objects $pin]]
    if {[dict exists $block_names [lindex [split $register /] 0]]} {
        lappend block_arrivals $arrival
    }
}
if {![llength $arrivals]} {
    puts "FAIL clock $corner: no register on clk"
    exit 1
}
set low [tcl::mathfunc::min {*}$arrivals]
set high [tcl::mathfunc::max {*}$arrivals]
set where [format "%d registers" [llength $arrivals]]
if {[llength $block_arrivals]} {
    set where [format "%d registers, %d of them in %d block instances (latest %.1f ps)" [llength $arrivals] \
        [llength $block_arrivals] $block_instances [tcl::mathfunc::max {*}$block_arrivals]]
}
result [expr {![llength $unclocked]}] "clock reach $corner" \
    "[llength $unclocked] register clock pins without an arrival[expr {[llength $unclocked] ? ", first [lindex $unclocked 0]" : ""}]"
result [expr {$high <= 595.0}] "insertion delay $corner" \
    [format "latest %.1f ps over %s, limit 595 ps" $high $where]
result [expr {$high - $low <= 100.0}] "clock skew $corner" \
    [format "%.1f ps from %.1f to %.1f ps, limit 100 ps" [expr {$high - $low}] $low $high]

# Flat setup and hold
foreach {check kind} {setup max hold min} {
    set worst [worst_slack -$kind]
    set total [total_negative_slack -$kind]
    result [expr {$worst >= 0.0}] "$check $corner" [format "WNS %+.1f ps, TNS %.1f ps" $worst $total]
}

# Where the figures come from, for the log: the earliest and latest register
# clock pins, and the worst endpoints of each check
set sorted [lsort -real -index 0 $pin_arrivals]
puts "Earliest register clock pins"
foreach entry [lrange $sorted 0 9] {
    puts [format "  %.1f ps %s" {*}$entry]
}
puts "Latest register clock pins"
foreach entry [lrange $sorted end-9 end] {
    puts [format "  %.1f ps %s" {*}$entry]
}
report_checks -path_delay min -group_path_count 20 -format end -digits 1
report_checks -path_delay max -group_path_count 10 -format end -digits 1
report_checks -path_delay min -digits 1

if {$failures} {
    puts "check_clock $corner: FAIL ($failures)"
    exit 1
}
puts "check_clock $corner: PASS"
