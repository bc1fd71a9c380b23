# Timing view of the tile after its clock tree, one corner a session

source $::env(SCRIPTS_DIR)/load.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
set corner $::env(CORNERS)
set views $::env(TOP_TILE_MODEL)
read_db $views/tile_cts.odb

# Constraints without the clock port's driver
# write_timing_model would add that driver's delay to every arc, and the top counts it once
# more behind its own feed buffer.
set source [open $views/tile_cts.sdc]
set copy [open $views/tau_tile_$corner.sdc w]
foreach line [split [read $source] \n] {
  if {![regexp {^set_driving_cell .*\[get_ports \{clk\}\]} $line]} {
    puts $copy $line
  }
}
close $source
close $copy
read_sdc $views/tau_tile_$corner.sdc
# The tile's own estimate: its clock wires as M5, as in its flow. With the platform's
# 51 ohm/um the model gave 280.7 ps of tile insertion against 220.7 ps routed (top-008).
source $::env(TILE_DIR)/parasitics.tcl
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# The arcs then carry the tile's own tree, as a routed view does
set_clock_latency -source 0 [all_clocks]
report_clock_latency -digits 1
write_timing_model -scene $corner -library_name tau_tile_$corner $views/tau_tile_$corner.lib
