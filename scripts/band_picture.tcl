# Cell outlines of the band's east half, for band_picture.py
# PICTURE_ODB names the database, PICTURE_CELLS the text file written.

read_db $::env(PICTURE_ODB)
set block [ord::get_db_block]
set dbu [expr {double([$block getDbUnitsPerMicron])}]

set band_top 1e9
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "tau_tile"} {
    set band_top [expr {min($band_top, [[$inst getBBox] yMin] / $dbu)}]
  }
}
set die [$block getDieArea]
set east [expr {[$die xMax] / $dbu}]
set west [expr {$east - 260.0}]

set stream [open $::env(PICTURE_CELLS) w]
puts $stream [format "window %.2f 0 %.2f %.2f" $west $east $band_top]
foreach inst [$block getInsts] {
  set box [$inst getBBox]
  if {[$box xMax] / $dbu < $west || [$box yMin] / $dbu >= $band_top} {
    continue
  }
  puts $stream [format "%.3f %.3f %.3f %.3f %s %s" [expr {[$box xMin] / $dbu}] [expr {[$box yMin] / $dbu}] \
    [expr {[$box xMax] / $dbu}] [expr {[$box yMax] / $dbu}] [[$inst getMaster] getName] \
    [string map {\\ {}} [$inst getName]]]
}
close $stream
