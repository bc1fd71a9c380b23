# Pin placement of tau_top

source [file join [file dirname [info script]] outline.tcl]

proc bus_bits {pattern} {
  set names {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    if {[string match $pattern [$bterm getName]]} {
      lappend names [$bterm getName]
    }
  }
  return [lsort -command compare_bits $names]
}

proc compare_bits {a b} {
  regexp {^([^\[]*)(?:\[(\d+)\])?$} $a -> name_a bit_a
  regexp {^([^\[]*)(?:\[(\d+)\])?$} $b -> name_b bit_b
  if {$name_a ne $name_b} {
    return [string compare $name_a $name_b]
  }
  return [expr {($bit_a eq "" ? 0 : $bit_a) - ($bit_b eq "" ? 0 : $bit_b)}]
}

# Place pins west to east on the south edge from x, two M5 tracks apart; returns the next x
proc place_south {names x} {
  foreach name $names {
    place_pin -pin_name $name -layer M5 -location [list $x 0.1] -pin_size {0.024 0.2} -force_to_die_boundary
    set x [expr {$x + 0.096}]
  }
  return $x
}

proc m5_track {x} {
  return [expr {0.012 + round(($x - 0.012) / 0.048) * 0.048}]
}

lassign $::top_die die_width die_height
set group_east {}
foreach x $::top_group_x {
  lappend group_east [expr {$x + $::top_group_width}]
}
lassign $::top_table_x table_west

# Request pins
# Quad q goes to tile column q, so its 256 coordinate bits enter in the gap east of column
# q's record macros. The request's control bits and the clock enter east of the descriptor
# pair, where the feeder reads the table.
set coord [bus_bits req_coord*]
for {set quad 0} {$quad < 4} {incr quad} {
  set west [expr {[lindex $group_east $quad] + 2.0}]
  if {$quad == 2} {
    set east [expr {$table_west - 2.0}]
  } elseif {$quad == 3} {
    set east [expr {$west + (256 + 8) * 0.096 + 4.0}]
  } else {
    set east [lindex $::top_group_x [expr {$quad + 1}]]
    set east [expr {$east - 2.0}]
  }
  set width [expr {(256 + 8) * 0.096}]
  set x [m5_track [expr {($west + $east - $width) / 2.0}]]

  # Scan chains of the column
  set chain_pins {}
  for {set chain [expr {4 * $quad}]} {$chain < 4 * $quad + 4} {incr chain} {
    lappend chain_pins scan_in\[$chain\] scan_out\[$chain\]
  }
  set x [place_south $chain_pins $x]
  set x [place_south [lrange $coord [expr {256 * $quad}] [expr {256 * $quad + 255}]] $x]
  set quad_east($quad) $x
}

set feeder_pins [concat req_valid req_ready [bus_bits req_texture*] [bus_bits req_lod_bias*] clk rst_n scan_en]
set x [m5_track [expr {$table_west + 2 * $::top_sram_width + 2.0}]]
if {$x + [llength $feeder_pins] * 0.096 > [lindex $::top_group_x 3] - 1.0} {
  utl::error FLW 901 "Feeder pins overlap column 3's record macros."
}
place_south $feeder_pins $x

# Fabric scan chain, beside column 0
place_south [list scan_in\[16\] scan_out\[16\]] [m5_track [expr {[lindex $group_east 0] + 1.0}]]

# Fetch and record pins
# M4 and M6 slots at two-track spacing are merged by height and filled from the south: fetch
# ports 0 to 7 first, then record columns 0 to 3, each as valid, ready and data. Each port's
# edge buffer is placed beside its pins.
set band_top [expr {$::top_band_height - 2.0}]
set slots {}
for {set y [expr {0.012 + 0.048 * ceil((2.0 - 0.012) / 0.048)}]} {$y <= $band_top} {set y [expr {$y + 0.096}]} {
  lappend slots [list $y M4]
}
for {set y [expr {0.016 + 0.064 * ceil((2.0 - 0.016) / 0.064)}]} {$y <= $band_top} {set y [expr {$y + 0.128}]} {
  lappend slots [list $y M6]
}
set slots [lsort -real -index 0 $slots]

set east_pins {}
for {set port 0} {$port < 8} {incr port} {
  lappend east_pins fetch_valid\[$port\] fetch_ready\[$port\]
  for {set bit [expr {64 * $port}]} {$bit < 64 * $port + 64} {incr bit} {
    lappend east_pins fetch_data\[$bit\]
  }
}
foreach column {0 1 2 3} {
  lappend east_pins rec_valid\[$column\] rec_ready\[$column\]
  for {set bit [expr {192 * $column}]} {$bit < 192 * $column + 192} {incr bit} {
    lappend east_pins rec_data\[$bit\]
  }
}
if {[llength $east_pins] > [llength $slots]} {
  utl::error FLW 902 "[llength $east_pins] east pins for [llength $slots] slots."
}
foreach name $east_pins slot [lrange $slots 0 [expr {[llength $east_pins] - 1}]] {
  lassign $slot y layer
  set size [expr {$layer eq "M4" ? {0.2 0.024} : {0.2 0.032}}]
  place_pin -pin_name $name -layer $layer -location [list $die_width $y] -pin_size $size -force_to_die_boundary
}

# AHB-Lite pins
# The slave sits at the west end of the band, and its pins are centred on the band's west edge.
set west_pins [concat hclk hresetn ahb_hsel ahb_hwrite ahb_hready [bus_bits ahb_htrans*] [bus_bits ahb_hsize*] \
  [bus_bits ahb_haddr*] [bus_bits ahb_hwdata*] ahb_hreadyout ahb_hresp [bus_bits ahb_hrdata*]]
set y [expr {0.012 + 0.048 * round(($::top_band_height / 2.0 - [llength $west_pins] * 0.048 - 0.012) / 0.048)}]
foreach name $west_pins {
  place_pin -pin_name $name -layer M4 -location [list 0 $y] -pin_size {0.2 0.024} -force_to_die_boundary
  set y [expr {$y + 0.096}]
}

# Every port must have been placed by now
set unplaced {}
foreach bterm [[ord::get_db_block] getBTerms] {
  set bpins [$bterm getBPins]
  if {[llength $bpins] == 0 || [[lindex $bpins 0] getPlacementStatus] eq "NONE"} {
    lappend unplaced [$bterm getName]
  }
}
if {[llength $unplaced] > 0} {
  utl::error FLW 903 "Unplaced pins: [lrange $unplaced 0 9]"
}
