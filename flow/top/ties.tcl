# Tie cells of the upper tiles' unused inputs
# The upper tiles' ft_* inputs face the row channel and their up_* inputs face the north
# strip. Each of their tie cells goes into the nearest free site of the first row outside the
# tile's halo, straight below or above its pin, and is fixed there.

set block [ord::get_db_block]
set reach [expr {round(10.5 * [$block getDbUnitsPerMicron])}]

proc is_tie {inst} {
  return [string match TIE* [[$inst getMaster] getName]]
}

# Free site intervals of every row, minus what is already placed
set rows {}
foreach row [$block getRows] {
  set box [$row getBBox]
  lappend rows [list $row [$box yMin] [$box xMin] [$box xMax] [[$row getSite] getWidth]]
}
set occupied [dict create]
foreach inst [$block getInsts] {
  if {[$inst isPlaced] && ![[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    dict lappend occupied [$box yMin] [list [$box xMin] [$box xMax]]
  }
}

proc overlaps {spans x0 x1} {
  foreach span $spans {
    lassign $span a b
    if {$x0 < $b && $a < $x1} {
      return 1
    }
  }
  return 0
}

set moved 0
foreach tie [$block getInsts] {
  if {![is_tie $tie]} {
    continue
  }
  set output [lindex [$tie getITerms] 0]
  foreach iterm [$tie getITerms] {
    if {[$iterm isOutputSignal]} {
      set output $iterm
    }
  }
  set net [$output getNet]
  if {$net eq "NULL"} {
    continue
  }

  # The load must be a tile pin
  set load ""
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal] && [[[$iterm getInst] getMaster] getName] eq "tau_tile"} {
      set load $iterm
    }
  }
  if {$load eq ""} {
    continue
  }
  set pin_box [$load getBBox]
  set pin_x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
  set tile_box [[$load getInst] getBBox]
  set south [expr {[$pin_box yMin] - [$tile_box yMin] < [$tile_box yMax] - [$pin_box yMax]}]

  # Rows below a south pin, nearest first, or above a north pin
  set candidates {}
  foreach entry $rows {
    lassign $entry row y x_min x_max site_width
    if {$south && $y < [$tile_box yMin] && $y > [$tile_box yMin] - $reach} {
      lappend candidates $entry
    } elseif {!$south && $y >= [$tile_box yMax] && $y < [$tile_box yMax] + $reach} {
      lappend candidates $entry
    }
  }
  set candidates [lsort -integer -index 1 $candidates]
  if {$south} {
    set candidates [lreverse $candidates]
  }

  set width [[$tie getMaster] getWidth]
  set placed 0
  foreach entry $candidates {
    lassign $entry row y x_min x_max site_width
    if {$pin_x < $x_min || $pin_x > $x_max} {
      continue
    }
    set spans [expr {[dict exists $occupied $y] ? [dict get $occupied $y] : {}}]
    set base [expr {$x_min + (($pin_x - $width / 2 - $x_min) / $site_width) * $site_width}]
    for {set step 0} {$step < 40 && !$placed} {incr step} {
      foreach x [list [expr {$base + $step * $site_width}] [expr {$base - $step * $site_width}]] {
        if {$x >= $x_min && $x + $width <= $x_max && ![overlaps $spans $x [expr {$x + $width}]]} {
          $tie setOrient [$row getOrient]
          $tie setLocation $x $y
          $tie setPlacementStatus FIRM
          dict lappend occupied $y [list $x [expr {$x + $width}]]
          set placed 1
          break
        }
      }
    }
    if {$placed} {
      break
    }
  }
  if {!$placed} {
    utl::error FLW 921 "No site for [$tie getName] at the pin [[$load getInst] getName]/[[$load getMTerm] getName]."
  }
  incr moved
}
utl::info FLW 922 "Fixed $moved tie cells beside the upper tiles' pins."

# Keep the top's cells off the tile rows
# A soft blockage over the side margins and the channels keeps global placement in the band,
# while the tie cells, and later the clock buffers of the upper tiles, can still be legalized
# there. It is made here and not with the macros, because the macro placer counts it as lost
# area and then refuses the floorplan.
set tile_rows_bottom [[$block getDieArea] yMax]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "tau_tile"} {
    set tile_rows_bottom [expr {min($tile_rows_bottom, [[$inst getBBox] yMin])}]
  }
}
set die [$block getDieArea]
set blockage [odb::dbBlockage_create $block [$die xMin] $tile_rows_bottom [$die xMax] [$die yMax]]
$blockage setSoft

# Keep the channels between SRAMs free
# Each macro's pins face the next macro 6 um away, and its wires can only leave that channel
# upwards. Cells that the placer packs into it take the tracks those wires need.
set srams {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "fakeregfile_128x64"} {
    lappend srams [list [[$inst getBBox] xMin] $inst]
  }
}
set srams [lsort -integer -index 0 $srams]
set widest_channel [expr {round(8.0 * [$block getDbUnitsPerMicron])}]
set channels 0
foreach west [lrange $srams 0 end-1] east [lrange $srams 1 end] {
  set west_box [[lindex $west 1] getBBox]
  set east_box [[lindex $east 1] getBBox]
  if {[$east_box xMin] - [$west_box xMax] > $widest_channel} {
    continue
  }
  set blockage [odb::dbBlockage_create $block [$west_box xMax] [$west_box yMin] [$east_box xMin] [$west_box yMax]]
  $blockage setSoft
  incr channels
}
utl::info FLW 923 "Soft blockages over $channels channels between SRAMs."

source [file join [file dirname [info script]] east_stage.tcl]

# Reset copies and lane controls of the record columns
# Each column's reset copy, and the valid and first-beat registers of its two record lanes,
# enable the column's FIFO clock gates, so they are held level with the macros' top for global
# placement and set free after it with the east end's registers. Left to the placer, all four
# reset copies moved towards the core reset register at the centre of the band, column 0's
# copy 110 um from its gates (top-019). Above the middle of the group it was still 103 um from
# them (top-020). They stand 10 um east of the column's macro group, or half way from the
# group to the tile column's west edge where that is farther east: with column 2's and 3's
# groups beside the descriptor pair, the gates went half way to the tile column, 124 um from
# column 2's reset copy and up to 146 um from column 3's lane registers (top-027).
set reset_y [dbu [expr {$::top_sram_y + $::top_sram_height + 3.0}]]
set reset_y [lindex [lsort -integer [dict keys $::band_rows]] \
  [lsearch -sorted -integer -bisect [lsort -integer [dict keys $::band_rows]] $reset_y]]
set held [dict create]
foreach inst [$block getInsts] {
  set name [plain_name $inst]
  if {![regexp {^column_reset\[(\d)\]} $name -> column] &&
      ![regexp {^record_column\[(\d)\]\.fifo\.(lower|upper)_in_(valid|data\[103\])\$} $name -> column]} {
    continue
  }
  set group_east [expr {[lindex $::top_group_x $column] + $::top_group_width}]
  set column_west [expr {$::top_edge + $column * $::top_column_pitch}]
  set centre [dbu [expr {max($group_east + 10.0, ($group_east + $column_west) / 2.0)}]]
  set width [[$inst getMaster] getWidth]
  set slot [take_slot $reset_y [expr {$centre + $width}] $width [expr {$centre - [dbu 20.0]}]]
  if {$slot eq ""} {
    utl::error FLW 929 "No room for $name above column $column's macros."
  }
  fix_at $inst $slot $reset_y
  dict set held [regsub {_\d+$} $name {}] 1
}
if {[dict size $held] != 20} {
  utl::error FLW 930 "[dict size $held] reset copies and record lane controls found, expected 20."
}
