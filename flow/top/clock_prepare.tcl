# Before the clock tree of tau_top: gate split, trunk, column branches, nets for the tree builder

set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]

# Clock gate split
# The split must come before the sinks move to their columns and the gated nets are
# named below, so that every clone is handled as the other gates are.
source [file join [file dirname [info script]] gate_split.tcl]

# Clock wire estimate
# The platform's clock wire estimate is 51 ohm/um, while the tree is routed on M4 and above
# (19 ohm/um on M5). With the stock value the tree builder oversizes every branch.
set_wire_rc -clock -layer M5

# Macro clock pins off the tree
# The SRAMs' wclk and rclk and the tiles' clk are joined again by clock_repair.tcl, the SRAMs
# on the register tree and the tiles on feeds of their own.
set ::top_sram_clock_pins {}
set ::top_tile_clock_pins {}
foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  if {$master_name eq "tau_tile"} {
    lappend ::top_tile_clock_pins [$inst getName]
    [$inst findITerm clk] disconnect
    continue
  }
  if {$master_name ne "fakeregfile_128x64"} {
    continue
  }
  foreach pin_name {wclk rclk} {
    set iterm [$inst findITerm $pin_name]
    if {[$iterm getNet] eq "NULL"} {
      continue
    }
    lappend ::top_sram_clock_pins [list [$inst getName] $pin_name]
    $iterm disconnect
  }
}
utl::info FLW 931 "[llength $::top_sram_clock_pins] SRAM and [llength $::top_tile_clock_pins] tile clock pins taken off the tree."

# Column centres and band height
set ::top_column_x {}
set band_top 1e18
for {set column 0} {$column < 4} {incr column} {
  set box [[$block findInst u_tile_lower_$column] getBBox]
  lappend ::top_column_x [expr {([$box xMin] + [$box xMax]) / 2}]
  set band_top [expr {min($band_top, [$box yMin])}]
}
set sram_top 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "fakeregfile_128x64"} {
    set sram_top [expr {max($sram_top, [[$inst getBBox] yMax])}]
  }
}
set trunk_y [expr {($sram_top + $band_top) / 2}]

proc column_of {x} {
  set best 0
  set best_distance 1e18
  for {set column 0} {$column < 4} {incr column} {
    set distance [expr {abs($x - [lindex $::top_column_x $column])}]
    if {$distance < $best_distance} {
      set best $column
      set best_distance $distance
    }
  }
  return $best
}

proc place_buffer {name x y} {
  set block [ord::get_db_block]
  set master [[ord::get_db] findMaster BUFx16f_ASAP7_75t_L]
  set buffer [odb::dbInst_create $block $master $name]
  $buffer setLocation [expr {round($x)}] [expr {round($y)}]
  $buffer setPlacementStatus PLACED
  $buffer setSourceType TIMING
  return $buffer
}

# Each buffer's output net takes its name with _net, since Verilog has one name space for
# nets and instances and a netlist with both under one name does not read back.
proc drive {buffer input net_name} {
  set block [ord::get_db_block]
  set net [odb::dbNet_create $block ${net_name}_net]
  $net setSigType CLOCK
  [$buffer findITerm A] connect $input
  [$buffer findITerm Y] connect $net
  return $net
}

# Trunk
# clk enters on the south edge beside the descriptor pair. The root buffer drives two
# halves of equal length, and each half two column buffers at the middle of their column's
# band, so the four branches start within a few picoseconds of each other. Each run gets a
# repeater at least every 60 um, since an unbuffered M5 run of 190 um took 130 ps.
proc repeated {name points step input} {
  set net $input
  set index 0
  foreach from [lrange $points 0 end-1] to [lrange $points 1 end] {
    lassign $from x0 y0
    lassign $to x1 y1
    set count [expr {int(ceil((abs($x1 - $x0) + abs($y1 - $y0)) / double($step)))}]
    for {set k 1} {$k < $count} {incr k} {
      set x [expr {$x0 + ($x1 - $x0) * $k / double($count)}]
      set y [expr {$y0 + ($y1 - $y0) * $k / double($count)}]
      set net [drive [place_buffer ${name}_repeater_$index $x $y] $net ${name}_repeater_$index]
      incr index
    }
  }
  return $net
}

set clock_port [$block findBTerm clk]
set clock_net [$clock_port getNet]
set port_box [[lindex [$clock_port getBPins] 0] getBBox]
set port_x [expr {([$port_box xMin] + [$port_box xMax]) / 2}]
set root_y [expr {[$port_box yMax] + 2 * $row_height}]
set step [expr {60 * $dbu}]

set root [place_buffer clock_root $port_x $root_y]
set trunk [drive $root $clock_net clock_trunk]

set ::top_column_nets {}
foreach side {west east} first {0 2} {
  set x [expr {([lindex $::top_column_x $first] + [lindex $::top_column_x [expr {$first + 1}]]) / 2}]
  set feed [repeated clock_trunk_$side [list [list $port_x $root_y] [list $port_x $trunk_y] [list $x $trunk_y]] $step $trunk]
  set half [place_buffer clock_trunk_$side $x $trunk_y]
  set half_net [drive $half $feed clock_trunk_$side]
  foreach column [list $first [expr {$first + 1}]] {
    set column_x [lindex $::top_column_x $column]
    set feed [repeated clock_column_$column [list [list $x $trunk_y] [list $column_x $trunk_y]] $step $half_net]
    set buffer [place_buffer clock_column_$column $column_x $trunk_y]
    lappend ::top_column_nets [drive $buffer $feed clock_column_$column]
  }
}

# Sinks to their column
# Every register and clock gate on clk moves to the branch of its column, chosen by x as for
# the scan chains.
set moved 0
foreach iterm [$clock_net getITerms] {
  set inst [$iterm getInst]
  if {$inst eq $root} {
    continue
  }
  set box [$inst getBBox]
  set column [column_of [expr {([$box xMin] + [$box xMax]) / 2}]]
  $iterm disconnect
  $iterm connect [lindex $::top_column_nets $column]
  incr moved
}
utl::info FLW 936 "$moved clk sinks moved to the four column branches."

# Gated nets
# With a list of nets, the tree builder builds a tree only below the nets named. Each gate's
# output gets a plain name here, because the builder reads the list by name.
proc gated_nets {net} {
  set found {}
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {![$iterm isInputSignal] || ![string match ICG* [[$inst getMaster] getName]]} {
      continue
    }
    set gated [[$inst findITerm GCLK] getNet]
    if {$gated eq "NULL"} {
      continue
    }
    $gated rename [regsub -all {[^A-Za-z0-9_]+} "[$inst getName]_gclk" _]
    $gated setSigType CLOCK
    lappend found $gated {*}[gated_nets $gated]
  }
  return $found
}

set tree_nets $::top_column_nets
foreach net $::top_column_nets {
  lappend tree_nets {*}[gated_nets $net]
}
set fabric_net [[$block findBTerm hclk] getNet]
lappend tree_nets $fabric_net {*}[gated_nets $fabric_net]

set names [lmap net $tree_nets {$net getName}]
set ::env(CTS_ARGS) [concat $::env(CTS_ARGS) [list -clk_nets [join $names]]]
utl::info FLW 937 "Tree builder runs on [llength $names] nets: 4 column branches, hclk and their gated nets."
