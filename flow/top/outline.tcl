# Die and core of tau_top, from the tile master and the band's pin count

set db [ord::get_db]
set block [ord::get_db_block]
set tech [$db getTech]

proc microns {value} {
  return [expr {$value / double([[ord::get_db_block] getDbUnitsPerMicron])}]
}

proc snap_up {value grid} {
  return [expr {ceil($value / $grid - 1e-9) * $grid}]
}

set tile [$db findMaster tau_tile]
set tile_width [microns [$tile getWidth]]
set tile_height [microns [$tile getHeight]]

foreach lib [$db getLibs] {
  if {[set site [$lib findSite $::env(PLACE_SITE)]] ne "NULL"} {
    break
  }
}
set row_height [microns [$site getHeight]]
set m4_pitch [microns [[$tech findLayer M4] getPitch]]
set m5_pitch [microns [[$tech findLayer M5] getPitch]]
set m6_pitch [microns [[$tech findLayer M6] getPitch]]

# Band height
# Every fetch and record pin must sit on the band's own east edge, because above the tiles
# the top has only the vertical M7. At two-track spacing M4 holds one pin per 0.096 um and M6
# one per 0.128 um, so 1,304 pins need 1304 / (1/0.096 + 1/0.128) = 71.5 um of edge. With
# 2 um clear at each end and whole rows this gives 280 rows, 75.6 um. The macro row takes
# 33.6 um and its 2 um halo, which leaves a 40 um corridor free of macros. About 1,000
# eastbound wires pass column 3, and 25 um of M4 and M6 alone hold 910 tracks.
set east_pins 0
foreach bterm [$block getBTerms] {
  if {[string match fetch_* [$bterm getName]] || [string match rec_* [$bterm getName]]} {
    incr east_pins
  }
}
set pins_per_um [expr {1.0 / (2 * $m4_pitch) + 1.0 / (2 * $m6_pitch)}]
set east_span [expr {$east_pins / $pins_per_um}]

# The east end holds the lane queues and the edge buffers, about 8,000 um2 of cells before
# the clock tree and repair, in the 172 um east of the macro row. The band is made as tall as
# the outline goal allows (168,000 um2 for the block), 89.1 um, so that they fill about half
# of that area.
set ::top_band_height [snap_up [expr {max($east_span + 2 * 2.0, 89.1)}] $row_height]

# Tile rows and channels
# The channel is the widest up to 10 um that keeps every tile on the M5 grid, so each tile
# pin lands on a top M5 track.
set ::top_tile_width $tile_width
set ::top_tile_height $tile_height
set ::top_edge 6.0
set ::top_column_pitch [expr {floor(($tile_width + 10.0) / $m5_pitch + 1e-9) * $m5_pitch}]
set ::top_column_channel [expr {$::top_column_pitch - $tile_width}]
set ::top_row_channel [expr {floor(10.0 / $row_height + 1e-9) * $row_height}]
set ::top_north_strip [expr {16 * $row_height}]

set die_width [expr {2 * $::top_edge + 4 * $tile_width + 3 * $::top_column_channel}]
set die_height [expr {$::top_band_height + 2 * $tile_height + $::top_row_channel + $::top_north_strip}]
set die_height [snap_up $die_height $row_height]

puts [format "Outline %.3f x %.3f um: band %.2f, row channel %.2f, column channel %.3f, north strip %.2f" \
  $die_width $die_height $::top_band_height $::top_row_channel $::top_column_channel $::top_north_strip]
puts "East pins $east_pins over [format %.1f $east_span] um"

# The core stays four rows inside the die, so supply straps end short of the pins.
set ::top_core_margin [expr {4 * $row_height}]
set ::env(DIE_AREA) [list 0 0 $die_width $die_height]
set ::env(CORE_AREA) [list $::top_core_margin $::top_core_margin \
  [expr {$die_width - $::top_core_margin}] [expr {$die_height - $::top_core_margin}]]

# Macro row
# The SRAMs stand upright along the south edge with their pins (M4, one long edge) facing
# east. The descriptor pair stands back to back near the centre, so both its pin edges face
# logic. Columns 0 and 1's record macros start under the west edge of their column. Column
# 2's group stands west of the pair and column 3's east of it, each followed by its quad's
# request pins, so the east end of the band, east of top_east_x, holds no macro and no
# request pin. Every eastbound lane ends there, and in top-024 the lane queues' boxes, then
# 24.5 um wide between column 3's macros at x 411 um and the edge buffers, overflowed.
# The pair moves east of the centre by what column 2's group and quad 1's pins need.
set sram [$db findMaster fakeregfile_128x64]
set ::top_sram_width [microns [$sram getWidth]]
set ::top_sram_height [microns [$sram getHeight]]
set ::top_sram_gap 6.0
set group_width [expr {3 * $::top_sram_width + 2 * $::top_sram_gap}]
set request_pin_span [expr {(256 + 8) * 2 * $m5_pitch + 4.0}]

set group_x {}
for {set column 0} {$column < 2} {incr column} {
  lappend group_x [expr {$::top_edge + $column * $::top_column_pitch}]
}
set column_1_east [expr {[lindex $group_x 1] + $group_width + $request_pin_span}]
set table_west [expr {$die_width / 2.0 - $::top_sram_width}]
set table_west [expr {max($table_west, $column_1_east + $group_width + $request_pin_span + 2.0)}]
set table_west [expr {ceil($table_west / $m5_pitch) * $m5_pitch}]
set table_east [expr {$table_west + 2 * $::top_sram_width}]
set ::top_table_x [list $table_west [expr {$table_west + $::top_sram_width}]]
lappend group_x [expr {$table_west - $request_pin_span - $group_width}]
lappend group_x [expr {$table_east + $::top_sram_gap}]

set ::top_group_x {}
foreach x $group_x {
  lappend ::top_group_x [expr {round($x / $m5_pitch) * $m5_pitch}]
}
set ::top_east_x [expr {[lindex $::top_group_x 3] + $group_width + $request_pin_span}]
if {[lindex $::top_group_x 2] < $column_1_east} {
  utl::error FLW 915 "Column 2's macro group overlaps quad 1's request pins."
}
set ::top_group_width $group_width
set ::top_sram_y [expr {ceil($::top_core_margin / $m4_pitch - 1e-9) * $m4_pitch}]
set ::top_die [list $die_width $die_height]
