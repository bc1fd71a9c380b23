# Scan chains of the top, stitched by location after global placement

set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]

# Synchronizer stages that may not end a chain
set no_end_pattern {\.stage[12](\$|$)}

# Tile chain lengths
# Core chain 4c+k enters the lower tile of column c at scan_in[k], runs through the upper
# tile's chain k and comes back out of the lower tile at ft_scan_out[k]. The band flops of
# the column follow from there down to scan_out[4c+k].
set tile_chains {}
set tile_chain_file [open $::env(TILE_SCAN_CHAINS)]
foreach line [split [read $tile_chain_file] \n] {
  if {[lindex $line 0] eq "chain"} {
    lappend tile_chains [lindex $line 5]
  }
}
close $tile_chain_file
if {[llength $tile_chains] != 4} {
  error "scan stitch: $::env(TILE_SCAN_CHAINS) lists [llength $tile_chains] tile chains, not 4"
}

# Port buffer cell
set buffer_master [$db findMaster [lindex $::env(HOLD_BUF_CELL) 0]]
foreach mterm [$buffer_master getMTerms] {
  if {[$mterm getSigType] ne "SIGNAL"} {
    continue
  }
  if {[$mterm getIoType] eq "INPUT"} {
    set buffer_in [$mterm getName]
  } else {
    set buffer_out [$mterm getName]
  }
}

# Scan flops by clock
set clock_of [dict create]
foreach clock [all_clocks] {
  foreach pin [all_registers -clock $clock -edge_triggered -clock_pins] {
    set inst [sta::sta_to_db_inst [sta::Pin_instance $pin]]
    dict lappend clock_of [$inst getName] [get_name $clock]
  }
}

set tie_drivers {}
set core_flops {}
set fabric_flops {}
foreach inst [$block getInsts] {
  set si [$inst findITerm SI]
  if {$si eq "NULL" || [$inst findITerm SE] eq "NULL"} {
    continue
  }
  if {![dict exists $clock_of [$inst getName]]} {
    error "scan stitch: [$inst getName] has no clock"
  }
  set clocks [lsort -unique [dict get $clock_of [$inst getName]]]

  set tie_net [$si getNet]
  if {$tie_net ne "NULL"} {
    foreach iterm [$tie_net getITerms] {
      if {[$iterm isOutputSignal]} {
        lappend tie_drivers [$iterm getInst]
      }
    }
    $si disconnect
  }

  set box [$inst getBBox]
  set flop [list $inst [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] \
    [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]]
  switch -- $clocks {
    clk {lappend core_flops $flop}
    hclk {lappend fabric_flops $flop}
    default {error "scan stitch: [$inst getName] is clocked by $clocks"}
  }
}

# Serpentine through rows of a few flops each
# The walk goes along x in bands of y and turns at the end of each band. It starts at the
# north end when southward is set.
proc serpentine {flops southward} {
  if {![llength $flops]} {
    return {}
  }
  set ys [lmap flop $flops {lindex $flop 2}]
  set low [tcl::mathfunc::min {*}$ys]
  set high [tcl::mathfunc::max {*}$ys]
  set band [expr {max(0.27, 6.0 * ($high - $low) / [llength $flops])}]
  set bands [dict create]
  foreach flop $flops {
    set index [expr {int(([lindex $flop 2] - $low) / $band)}]
    if {$southward} {
      set index [expr {-$index}]
    }
    dict lappend bands $index $flop
  }
  set order {}
  set eastward 1
  foreach index [lsort -integer [dict keys $bands]] {
    set row [lsort -real -index 1 [dict get $bands $index]]
    if {!$eastward} {
      set row [lreverse $row]
    }
    lappend order {*}$row
    set eastward [expr {!$eastward}]
  }
  return [lmap flop $order {lindex $flop 0}]
}

# Move a synchronizer stage off the chain end
proc safe_end {order pattern} {
  set end [expr {[llength $order] - 1}]
  while {$end > 0 && [regexp $pattern [[lindex $order $end] getName]]} {
    incr end -1
  }
  if {$end < [llength $order] - 1} {
    set tail [lindex $order $end]
    set order [concat [lreplace $order $end $end] [list $tail]]
  }
  if {[regexp $pattern [[lindex $order end] getName]]} {
    error "scan stitch: a chain holds only synchronizer stages"
  }
  return $order
}

proc pin_center {box dbu} {
  return [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] \
    [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]]
}

proc port_buffer {name master x y dbu} {
  set block [ord::get_db_block]
  set inst [odb::dbInst_create $block $master $name]
  set core [$block getCoreArea]
  set x [expr {max([$core xMin], min([$core xMax] - [$master getWidth], round($x * $dbu)))}]
  set y [expr {max([$core yMin], min([$core yMax] - [$master getHeight], round($y * $dbu)))}]
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  return $inst
}

# Output port on a buffer of its own
# The RTL drives scan_out with a constant, so its tie cell comes off the port. The cells
# that lose their load this way are returned for removal.
proc drive_port {index previous master pin_in pin_out} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set out_term [$block findBTerm "scan_out\[$index\]"]
  set out_net [$out_term getNet]
  set drivers {}
  foreach iterm [$out_net getITerms] {
    if {[$iterm isOutputSignal]} {
      lappend drivers [$iterm getInst]
    }
    $iterm disconnect
  }
  lassign [pin_center [[lindex [$out_term getBPins] 0] getBBox] $dbu] x y
  set buffer [port_buffer "scan_out_buffer_$index" $master $x $y $dbu]
  [$buffer findITerm $pin_in] connect $previous
  [$buffer findITerm $pin_out] connect $out_net
  return $drivers
}

proc link {order previous} {
  set block [ord::get_db_block]
  foreach flop $order {
    [$flop findITerm SI] connect $previous
    set previous [[$flop findITerm QN] getNet]
    if {$previous eq "NULL"} {
      set previous [odb::dbNet_create $block "scan_chain_[$flop getName]"]
      [$flop findITerm QN] connect $previous
    }
  }
  return $previous
}

# Core chains, four per tile column
# Each band flop joins the column whose lower tile is nearest in x. A column's flops are cut
# into four strips by x, and the strips go to the chains in the order of their ft_scan_out
# pins, so that each chain starts under its pin and runs south to its scan_out pin.
set columns {}
for {set column 0} {$column < 4} {incr column} {
  set tile [$block findInst u_tile_lower_$column]
  if {$tile eq "NULL"} {
    error "scan stitch: no u_tile_lower_$column"
  }
  lappend columns $tile
}
set members [dict create]
foreach flop $core_flops {
  set best 0
  set best_distance 1e18
  for {set column 0} {$column < 4} {incr column} {
    lassign [pin_center [[lindex $columns $column] getBBox] $dbu] x
    set distance [expr {abs([lindex $flop 1] - $x)}]
    if {$distance < $best_distance} {
      set best $column
      set best_distance $distance
    }
  }
  dict lappend members $best $flop
}

set chains {}
for {set column 0} {$column < 4} {incr column} {
  set tile [lindex $columns $column]
  set outlets {}
  for {set k 0} {$k < 4} {incr k} {
    set iterm [$tile findITerm "ft_scan_out\[$k\]"]
    lassign [pin_center [$iterm getBBox] $dbu] x
    lappend outlets [list $k $x $iterm]
  }
  set outlets [lsort -real -index 1 $outlets]

  set flops [lsort -real -index 1 [dict get $members $column]]
  set size [llength $flops]
  for {set strip 0} {$strip < 4} {incr strip} {
    lassign [lindex $outlets $strip] k x outlet
    set index [expr {4 * $column + $k}]
    set first [expr {$strip * $size / 4}]
    set last [expr {($strip + 1) * $size / 4 - 1}]
    set order [safe_end [serpentine [lrange $flops $first $last] 1] $no_end_pattern]

    # Head flop
    # In functional mode the port's budget and the tile's setup at its scan_in pin left no
    # time for the wire between them (-74 ps, top-021). Each chain therefore enters the band
    # flop of its strip that is nearest to its scan_in pin, and goes on from that flop into
    # the tile, which then has a whole cycle from a register.
    set in_term [$block findBTerm "scan_in\[$index\]"]
    lassign [pin_center [[lindex [$in_term getBPins] 0] getBBox] $dbu] port_x port_y
    set head_index 0
    set head_distance 1e18
    for {set position 0} {$position < [llength $order] - 1} {incr position} {
      lassign [pin_center [[lindex $order $position] getBBox] $dbu] x y
      set distance [expr {abs($x - $port_x) + abs($y - $port_y)}]
      if {$distance < $head_distance} {
        set head_index $position
        set head_distance $distance
      }
    }
    set head [lindex $order $head_index]
    set order [lreplace $order $head_index $head_index]
    set tile_in [$tile findITerm "scan_in\[$k\]"]
    set port_net [$tile_in getNet]
    $tile_in disconnect
    $tile_in connect [link [list $head] $port_net]

    set previous [odb::dbNet_create $block "scan_column_${column}_$k"]
    $outlet connect $previous
    lappend tie_drivers {*}[drive_port $index [link $order $previous] $buffer_master $buffer_in $buffer_out]

    set length [expr {1 + 2 * [lindex $tile_chains $k] + [llength $order]}]
    lappend chains [list $index clk $length [list [$tile getName] u_tile_upper_$column $k] $order $head]
  }
}

# Fabric chain
# It runs north through the west half of the hclk flops and back south through the east
# half, so both ends lie near its pins on the south edge.
set flops [lsort -real -index 1 $fabric_flops]
set middle [expr {[llength $flops] / 2}]
set order [concat [lreverse [serpentine [lrange $flops 0 [expr {$middle - 1}]] 1]] \
  [serpentine [lrange $flops $middle end] 1]]
set order [safe_end $order $no_end_pattern]

set in_term [$block findBTerm "scan_in\[16\]"]
set in_net [$in_term getNet]
if {$in_net eq "NULL"} {
  set in_net [odb::dbNet_create $block "scan_in\[16\]"]
  $in_term connect $in_net
}
lassign [pin_center [[lindex [$in_term getBPins] 0] getBBox] $dbu] x y
set input_buffer [port_buffer scan_in_buffer_16 $buffer_master $x $y $dbu]
[$input_buffer findITerm $buffer_in] connect $in_net
set previous [odb::dbNet_create $block scan_in_buffered_16]
[$input_buffer findITerm $buffer_out] connect $previous
lappend tie_drivers {*}[drive_port 16 [link $order $previous] $buffer_master $buffer_in $buffer_out]
lappend chains [list 16 hclk [llength $order] {} $order]

# Cells left without loads
# The SI tie cells, and the port constants that the chains replaced
set removed 0
set candidates [lsort -unique $tie_drivers]
while {[llength $candidates]} {
  set next {}
  foreach inst $candidates {
    set used 0
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [$iterm isOutputSignal]} {
        if {[llength [$net getITerms]] > 1 || [llength [$net getBTerms]]} {
          set used 1
        }
      }
    }
    if {$used} {
      continue
    }
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} {
        continue
      }
      $iterm disconnect
      foreach driver [$net getITerms] {
        if {[$driver isOutputSignal]} {
          lappend next [$driver getInst]
        }
      }
      if {![llength [$net getITerms]] && ![llength [$net getBTerms]]} {
        odb::dbNet_destroy $net
      }
    }
    odb::dbInst_destroy $inst
    incr removed
  }
  set candidates [lsort -unique $next]
}

# Chain file
# The SDFH has only QN, so every flop inverts and a chain's parity is its length, tile
# flops included. The shift simulation reads both from here.
set record [open $::env(RESULTS_DIR)/scan_chains.txt w]
puts $record "# chain clock scan_in scan_out flops inversions"
foreach chain [lsort -integer -index 0 $chains] {
  lassign $chain index clock length
  puts $record [format "chain %d %s scan_in\[%d\] scan_out\[%d\] %d %s" $index $clock \
    $index $index $length [expr {$length % 2 ? "odd" : "even"}]]
}
foreach chain [lsort -integer -index 0 $chains] {
  lassign $chain index clock length tiles order head
  set position 0
  if {$head ne ""} {
    puts $record "flop $index $position [$head getName]"
    incr position
  }
  if {[llength $tiles]} {
    lassign $tiles lower upper k
    puts $record "tile $index $position $lower $k [lindex $tile_chains $k]"
    incr position [lindex $tile_chains $k]
    puts $record "tile $index $position $upper $k [lindex $tile_chains $k]"
    incr position [lindex $tile_chains $k]
  }
  foreach flop $order {
    puts $record "flop $index $position [$flop getName]"
    incr position
  }
}
close $record

set band [lmap chain [lsort -integer -index 0 $chains] {expr {[llength [lindex $chain 4]] + ([lindex $chain 5] ne "")}}]
utl::info FLW 951 "Scan stitch: 17 chains with $band band flops, $removed cells without loads removed."

# The east end's registers were fixed for global placement only
set freed 0
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "FIRM" && ![[$inst getMaster] isBlock] && [$inst findITerm SI] ne "NULL"} {
    $inst setPlacementStatus PLACED
    incr freed
  }
}
utl::info FLW 952 "Scan stitch: $freed east-end registers set free after global placement."
