# After the clock tree of tau_top: macro clocks, gate taps, tile feeds and repair

set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]

proc center {box} {
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc distance {a_box b_box} {
  lassign [center $a_box] ax ay
  lassign [center $b_box] bx by
  return [expr {abs($ax - $bx) + abs($ay - $by)}]
}

proc clock_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  return "NULL"
}

proc clock_input_net {inst} {
  foreach name {A CLK} {
    set iterm [$inst findITerm $name]
    if {$iterm ne "NULL" && [$iterm isInputSignal]} {
      return [$iterm getNet]
    }
  }
  return "NULL"
}

# A net that reaches the clk port through buffers alone
proc free_running {net} {
  for {set depth 0} {$depth < 40} {incr depth} {
    foreach bterm [$net getBTerms] {
      return [expr {[$bterm getName] eq "clk"}]
    }
    set driver [clock_driver $net]
    if {$driver eq "NULL" || ![string match BUF* [[$driver getMaster] getName]]} {
      return 0
    }
    set net [clock_input_net $driver]
    if {$net eq "NULL"} {
      return 0
    }
  }
  return 0
}

proc arrival {inst pin_name} {
  set pin [sta::find_pin "[$inst getName]/$pin_name"]
  return [get_property $pin arrival_max_rise]
}

# Arrival at a net, taken at its driver's output
proc net_arrival {net} {
  set driver [clock_driver $net]
  if {$driver eq "NULL"} {
    return 0.0
  }
  return [arrival $driver Y]
}

proc mean {values} {
  return [expr {[tcl::mathop::+ {*}$values] / double([llength $values])}]
}

proc measure {} {
  estimate_parasitics -placement
}

# Free-running registers of clk
set registers {}
foreach inst [$block getInsts] {
  set name [[$inst getMaster] getName]
  if {![string match SDF* $name] && ![string match DFF* $name]} {
    continue
  }
  set leaf [[$inst findITerm CLK] getNet]
  if {$leaf eq "NULL"} {
    continue
  }
  if {![info exists free([$leaf getName])]} {
    set free([$leaf getName]) [free_running $leaf]
  }
  if {$free([$leaf getName])} {
    lappend registers $inst
  }
}

# Registers behind a gate
proc gated_sinks {net} {
  set sinks {}
  if {$net eq "NULL"} {
    return {}
  }
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {[string match BUF* $master]} {
      lappend sinks {*}[gated_sinks [[$inst findITerm Y] getNet]]
    } elseif {[string match ICG* $master]} {
      lappend sinks {*}[gated_sinks [[$inst findITerm GCLK] getNet]]
    } elseif {[$inst findITerm CLK] ne "NULL" && [[$inst getMaster] getType] ne "BLOCK"} {
      lappend sinks $inst
    }
  }
  return $sinks
}

# Timing with the tree as built
set_propagated_clock [all_clocks]
measure

# Registers on clk, gated ones included
proc on_clk {net} {
  for {set depth 0} {$depth < 60} {incr depth} {
    foreach bterm [$net getBTerms] {
      return [expr {[$bterm getName] eq "clk"}]
    }
    set driver [clock_driver $net]
    if {$driver eq "NULL"} {
      return 0
    }
    set net [clock_input_net $driver]
    if {$net eq "NULL"} {
      return 0
    }
  }
  return 0
}

set band_sinks {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {![string match SDF* $master] && ![string match DFF* $master]} {
    continue
  }
  set leaf [[$inst findITerm CLK] getNet]
  if {$leaf eq "NULL"} {
    continue
  }
  if {![info exists clocked([$leaf getName])]} {
    set clocked([$leaf getName]) [on_clk $leaf]
  }
  if {$clocked([$leaf getName])} {
    lappend band_sinks $inst
  }
}

# Tile clock feeds
# A tile's registers sit behind its own tree, whose delay the tile's Liberty gives as
# max_clock_tree_path, so each tile pin is fed from the trunk right below the root, ahead of
# the band. Every feed is a chain of BUFx16f evenly spread at most 90 um apart, because an
# unbuffered M5 run of 200 um costs over 100 ps and each extra stage about 30 ps. The lower
# tile's feed runs along the band and up to its pin. GRT sees no vertical capacity over a
# lower tile (the M6 obstruction leaves M7 at zero in its model), so the upper tile's feed
# climbs the channel beside its column and turns along the row channel to its pin.
set liberty [open $::env(TOP_TILE_LIBERTY)]
set text [read $liberty]
close $liberty
if {![regexp {timing_type\s*:\s*max_clock_tree_path\s*;\s*cell_rise\([^)]*\)\s*\{\s*values\("([0-9.]+)"} $text -> tile_insertion]} {
  error "clock repair: no max_clock_tree_path in $::env(TOP_TILE_LIBERTY)"
}
utl::info FLW 940 [format "Tile insertion %.1f ps from %s." $tile_insertion [file tail $::env(TOP_TILE_LIBERTY)]]

set feed_master [$db findMaster BUFx16f_ASAP7_75t_L]
set delay_master [$db findMaster BUFx6f_ASAP7_75t_L]

proc feed_buffer {name master x y input} {
  set block [ord::get_db_block]
  set buffer [odb::dbInst_create $block $master $name]
  $buffer setLocation [expr {round($x)}] [expr {round($y)}]
  $buffer setPlacementStatus PLACED
  set net [odb::dbNet_create $block "${name}_out"]
  $net setSigType CLOCK
  [$buffer findITerm A] connect $input
  [$buffer findITerm Y] connect $net
  return $net
}

# Buffers every step along a path of corner points, the last one at its end
proc feed_chain {name master points step input} {
  set segments {}
  set total 0.0
  foreach from [lrange $points 0 end-1] to [lrange $points 1 end] {
    lassign $from x0 y0
    lassign $to x1 y1
    set length [expr {abs($x1 - $x0) + abs($y1 - $y0)}]
    lappend segments [list $x0 $y0 $x1 $y1 $total $length]
    set total [expr {$total + $length}]
  }
  set count [expr {max(1, int(ceil($total / double($step))))}]
  set net $input
  for {set k 1} {$k <= $count} {incr k} {
    set at [expr {$total * $k / double($count)}]
    foreach segment $segments {
      lassign $segment x0 y0 x1 y1 start length
      if {$at <= $start + $length + 1} {
        set f [expr {$length > 0 ? ($at - $start) / $length : 1.0}]
        set x [expr {$x0 + ($x1 - $x0) * $f}]
        set y [expr {$y0 + ($y1 - $y0) * $f}]
        break
      }
    }
    set net [feed_buffer ${name}_[expr {$k - 1}] $master $x $y $net]
  }
  return $net
}

set step [expr {90 * $dbu}]
set root [$block findInst clock_root]
lassign [$root getLocation] root_x root_y
set trunk [$block findNet clock_trunk_net]
set trunk_y [lindex [[$block findInst clock_column_0] getLocation] 1]
set tiles {}
for {set column 0} {$column < 4} {incr column} {
  lappend tiles [$block findInst u_tile_lower_$column]
}

set feeds {}
foreach tile_name $::top_tile_clock_pins {
  set tile [$block findInst $tile_name]
  regexp {_(\d+)$} $tile_name -> column
  set pin [$tile findITerm clk]
  lassign [center [$pin getBBox]] pin_x pin_y
  set below [expr {[[$pin getBBox] yMin] - 2 * $row_height}]
  set points [list [list $root_x $root_y] [list $root_x $trunk_y]]
  if {[string match u_tile_lower_* $tile_name]} {
    lappend points [list $pin_x $trunk_y] [list $pin_x $below]
  } else {
    set pair [expr {$column == 3 ? 2 : $column}]
    set channel_x [expr {([[[lindex $tiles $pair] getBBox] xMax] + [[[lindex $tiles [expr {$pair + 1}]] getBBox] xMin]) / 2}]
    lappend points [list $channel_x $trunk_y] [list $channel_x $below] [list $pin_x $below]
  }
  set last [feed_chain tile_clock_$tile_name $feed_master $points $step $trunk]
  $pin connect $last
  lappend feeds [list $tile_name $column]
}
measure

# Balance
# Delay only adds, so every group moves to the latest group's mean arrival: the free-running
# registers of each column by BUFx6f stages in front of its column buffer, and each tile by
# stages at the head of its feed. Three rounds settle the stage count on the measured delay.
# The gates are moved afterwards, so that their taps can use the new stages too.
proc column_registers {sinks column} {
  set members {}
  foreach sink $sinks {
    lassign [center [$sink getBBox]] x
    set best 0
    set best_distance 1e18
    for {set c 0} {$c < 4} {incr c} {
      set d [expr {abs($x - [lindex $::top_column_x $c])}]
      if {$d < $best_distance} {
        set best $c
        set best_distance $d
      }
    }
    if {$best == $column} {
      lappend members $sink
    }
  }
  return $members
}

set groups {}
for {set column 0} {$column < 4} {incr column} {
  set members [column_registers $registers $column]
  lappend groups [list band $column [$block findInst clock_column_$column] $members]
}
foreach feed $feeds {
  lassign $feed tile_name column
  lappend groups [list tile $tile_name [$block findInst tile_clock_${tile_name}_0] {}]
}

proc group_arrival {group insertion} {
  lassign $group kind name head members
  if {$kind eq "band"} {
    return [mean [lmap member $members {arrival $member CLK}]]
  }
  set tile [[ord::get_db_block] findInst $name]
  return [expr {[arrival $tile clk] + $insertion}]
}

set stage_delay 16.5
set stages 0
for {set round 1} {$round <= 3} {incr round} {
  set arrivals [lmap group $groups {group_arrival $group $tile_insertion}]
  set target [tcl::mathfunc::max {*}$arrivals]
  utl::info FLW 944 [format "Balance round %d: group means %s ps, target %.1f ps." $round \
    [join [lmap a $arrivals {format %.0f $a}] " "] $target]
  set added 0
  foreach group $groups arrival $arrivals {
    lassign $group kind name head
    set count [expr {int(round(($target - $arrival) / $stage_delay))}]
    for {set k 0} {$k < $count} {incr k} {
      set input [$head findITerm A]
      set tap [$input getNet]
      lassign [$head getLocation] x y
      $input disconnect
      set delayed [feed_buffer clock_delay_[regsub -all {[^A-Za-z0-9_]} $name _]_$stages $delay_master \
        $x [expr {$y - $row_height}] $tap]
      $input connect $delayed
      incr stages
      incr added
    }
  }
  if {!$added} {
    break
  }
  measure
}
set arrivals [lmap group $groups {group_arrival $group $tile_insertion}]
utl::info FLW 943 [format "%d delay stages, group means %s ps." $stages [join [lmap a $arrivals {format %.0f $a}] " "]]

# Gate taps
# The tree builder hangs each clock gate on a leaf like a register and builds the gated
# branch below it, so the registers behind a gate come late by the gate and its branch.
# Each such gate gets a buffer of its own on an earlier net of its path, placed at that
# net's driver, so that the wire to the gate loads the new buffer only. In top-008 the gates
# hung on a few shared nets directly, which slowed those nets for every register below.
proc clock_path {leaf} {
  set path {}
  set net $leaf
  for {set depth 0} {$depth < 40} {incr depth} {
    set driver [clock_driver $net]
    if {$driver eq "NULL" || ![string match BUF* [[$driver getMaster] getName]]} {
      break
    }
    set upper [clock_input_net $driver]
    if {$upper eq "NULL" || [llength [$upper getBTerms]] > 0} {
      break
    }
    lappend path $upper
    set net $upper
  }
  return $path
}

proc gated_mean {gate} {
  return [mean [lmap sink [gated_sinks [[$gate findITerm GCLK] getNet]] {arrival $sink CLK}]]
}

proc tap_count {tap x y step} {
  lassign [[clock_driver $tap] getLocation] x0 y0
  return [expr {max(1, int(ceil((abs($x - $x0) + abs($y - $y0)) / double($step))))}]
}

# Every tap on a net hangs on one BUFx16f beside that net's driver, so that the net itself
# carries one more load however many taps it feeds. With each tap on the net directly, a
# column buffer with 40 taps came 50 ps late for every register below it.
proc tap_splitter {net} {
  if {[dict exists $::top_splitters [$net getName]]} {
    return [dict get $::top_splitters [$net getName]]
  }
  lassign [[clock_driver $net] getLocation] x y
  set name [regsub -all {[^A-Za-z0-9_]+} "[$net getName]_taps" _]
  set split [feed_buffer $name $::top_splitter_master $x [expr {$y - $::top_row_height}] $net]
  dict set ::top_splitters [$net getName] $split
  return $split
}

# A buffer at the tap's driver and repeaters at most step apart towards (x, y)
proc tap_chain {name tap x y pins master step} {
  lassign [[clock_driver $tap] getLocation] x0 y0
  set count [tap_count $tap $x $y $step]
  set net [tap_splitter $tap]
  for {set k 0} {$k < $count} {incr k} {
    set net [feed_buffer ${name}_$k $master [expr {$x0 + ($x - $x0) * $k / double($count)}] \
      [expr {$y0 + ($y - $y0) * $k / double($count)}] $net]
  }
  foreach pin $pins {
    $pin disconnect
    $pin connect $net
  }
  return [[ord::get_db_block] findInst ${name}_0]
}

# The nearest net of a path whose arrival, with about 35 ps for the splitter and each tap
# buffer, is no later than wanted, or else the top of the path
proc choose_tap {path x y step wanted} {
  for {set index 0} {$index < [llength $path]} {incr index} {
    set tap [lindex $path $index]
    if {[net_arrival $tap] + 35.0 * ([tap_count $tap $x $y $step] + 1) <= $wanted} {
      return $index
    }
  }
  return [expr {[llength $path] - 1}]
}

# A tap that is late by more than 10 ps moves one net up, and one that is early by more
# than 10 ps gets delay stages in front of its buffer.
proc adjust_tap {entry error} {
  lassign $entry name head path choice delays
  if {$error > 10.0 && $choice < [llength $path] - 1} {
    incr choice
    set input [$head findITerm A]
    $input disconnect
    $input connect [tap_splitter [lindex $path $choice]]
  } elseif {$error < -10.0} {
    set count [expr {int(round(-$error / $::top_stage_delay))}]
    for {set k 0} {$k < $count} {incr k} {
      set input [$head findITerm A]
      set tap [$input getNet]
      lassign [$head getLocation] x y
      $input disconnect
      $input connect [feed_buffer ${name}_delay_$delays $::top_delay_master $x [expr {$y + $::top_row_height}] $tap]
      set head [[ord::get_db_block] findInst ${name}_delay_$delays]
      incr delays
    }
  }
  return [list $name $head $path $choice $delays]
}

set free_arrivals [lmap register $registers {arrival $register CLK}]
set band_target [mean $free_arrivals]
utl::info FLW 938 [format "Free-running registers: %d, arrival %.1f to %.1f ps, mean %.1f ps." \
  [llength $registers] [tcl::mathfunc::min {*}$free_arrivals] [tcl::mathfunc::max {*}$free_arrivals] $band_target]

set ::top_delay_master $delay_master
set ::top_stage_delay $stage_delay
set ::top_row_height $row_height
set ::top_splitter_master [$db findMaster BUFx16f_ASAP7_75t_L]
set ::top_splitters [dict create]
set tap_step [expr {70 * $dbu}]
set gate_master [$db findMaster BUFx8_ASAP7_75t_L]
set taps {}
set tapped_gates {}
foreach gate [$block getInsts] {
  if {![string match ICG* [[$gate getMaster] getName]]} {
    continue
  }
  set leaf [[$gate findITerm CLK] getNet]
  if {$leaf eq "NULL" || ![free_running $leaf]} {
    continue
  }
  if {![llength [gated_sinks [[$gate findITerm GCLK] getNet]]]} {
    continue
  }
  set late [expr {[gated_mean $gate] - $band_target}]
  set path [clock_path $leaf]
  if {$late <= 10.0 || ![llength $path]} {
    continue
  }
  lassign [$gate getLocation] x y
  set choice [choose_tap $path $x $y $tap_step [expr {[arrival $gate CLK] - $late}]]
  set name [regsub -all {[^A-Za-z0-9_]+} "[$gate getName]_tap" _]
  set head [tap_chain $name [lindex $path $choice] $x $y [list [$gate findITerm CLK]] $gate_master $tap_step]
  lappend taps [list $name $head $path $choice 0]
  lappend tapped_gates $gate
}
measure
utl::info FLW 935 "[llength $taps] clock gates on taps of their own."

for {set pass 1} {$pass <= 3} {incr pass} {
  set errors {}
  set changed 0
  set next {}
  foreach entry $taps gate $tapped_gates {
    set error [expr {[gated_mean $gate] - $band_target}]
    lappend errors $error
    set adjusted [adjust_tap $entry $error]
    if {$adjusted ne $entry} {
      incr changed
    }
    lappend next $adjusted
  }
  set taps $next
  utl::info FLW 947 [format "Gate taps, pass %d: gated groups %.1f to %.1f ps against %.1f ps, %d taps changed." \
    $pass [expr {[tcl::mathfunc::min {*}$errors] + $band_target}] \
    [expr {[tcl::mathfunc::max {*}$errors] + $band_target}] $band_target $changed]
  if {!$changed} {
    break
  }
  measure
}

# SRAM clock pins on the register tree
# Each SRAM is clocked from the path of its nearest free-running register, 50 ps ahead of
# the band. That covers the macro's 50 ps input hold without a chain of hold buffers on its
# 144 inputs, and gives the read data the same time back towards the capturing registers. A
# gated net would stop the SRAM. Both clock pins of a macro hang on a BUFx12 tap of their
# own, because with the 25 fF pins on shared nets the slew there reached 700 ps and the
# registers below came up to 300 ps late.
set sram_master [$db findMaster BUFx12_ASAP7_75t_L]
set sram_wanted [expr {$band_target - 50.0}]
set pins_of [dict create]
foreach entry $::top_sram_clock_pins {
  lassign $entry inst_name pin_name
  dict lappend pins_of $inst_name [[$block findInst $inst_name] findITerm $pin_name]
}
set sram_taps {}
set sram_pins {}
dict for {inst_name pins} $pins_of {
  set pin_box [[lindex $pins 0] getBBox]
  set nearest ""
  set best 1e18
  foreach register $registers {
    set d [distance $pin_box [$register getBBox]]
    if {$d < $best} {
      set best $d
      set nearest $register
    }
  }
  set leaf [[$nearest findITerm CLK] getNet]
  set path [concat [list $leaf] [clock_path $leaf]]
  lassign [center $pin_box] x y
  set choice [choose_tap $path $x $y $tap_step $sram_wanted]
  set name [regsub -all {[^A-Za-z0-9_]+} "${inst_name}_clock" _]
  set head [tap_chain $name [lindex $path $choice] $x $y $pins $sram_master $tap_step]
  lappend sram_taps [list $name $head $path $choice 0]
  lappend sram_pins [lindex $pins 0]
}
measure

proc pin_arrival {iterm} {
  return [arrival [$iterm getInst] [[$iterm getMTerm] getName]]
}

for {set pass 1} {$pass <= 3} {incr pass} {
  set sram_arrivals [lmap pin $sram_pins {pin_arrival $pin}]
  set changed 0
  set next {}
  foreach entry $sram_taps pin_arrival_now $sram_arrivals {
    set adjusted [adjust_tap $entry [expr {$pin_arrival_now - $sram_wanted}]]
    if {$adjusted ne $entry} {
      incr changed
    }
    lappend next $adjusted
  }
  set sram_taps $next
  utl::info FLW 932 [format "SRAM taps, pass %d: %d macros at %.1f to %.1f ps against %.1f ps, %d taps changed." \
    $pass [llength $sram_pins] [tcl::mathfunc::min {*}$sram_arrivals] [tcl::mathfunc::max {*}$sram_arrivals] \
    $sram_wanted $changed]
  if {!$changed} {
    break
  }
  measure
}

# Unloaded clock buffers
# The tree builder adds buffers with no load to even out the leaves, and the moved gates
# leave branches without a sink. Neither serves a function, so both are removed.
set removed 0
for {set pass 0} {$pass < 40} {incr pass} {
  set dead {}
  foreach inst [$block getInsts] {
    if {![string match BUF* [[$inst getMaster] getName]] || [$inst isFixed]} {
      continue
    }
    set net [[$inst findITerm Y] getNet]
    if {$net eq "NULL"} {
      lappend dead $inst
      continue
    }
    if {[$net getSigType] ne "CLOCK" || [llength [$net getBTerms]] > 0} {
      continue
    }
    if {[llength [$net getITerms]] == 1} {
      lappend dead $inst
    }
  }
  if {![llength $dead]} {
    break
  }
  foreach inst $dead {
    set net [[$inst findITerm Y] getNet]
    odb::dbInst_destroy $inst
    if {$net ne "NULL"} {
      odb::dbNet_destroy $net
    }
    incr removed
  }
}
utl::info FLW 934 "$removed clock buffers without a load removed."
measure

set band_arrivals [lmap sink $band_sinks {arrival $sink CLK}]
set band_mean [mean $band_arrivals]
utl::info FLW 939 [format "clk registers of the band: %d, arrival %.1f to %.1f ps, mean %.1f ps." \
  [llength $band_sinks] [tcl::mathfunc::min {*}$band_arrivals] [tcl::mathfunc::max {*}$band_arrivals] $band_mean]

# Arrivals over the band and the tiles
# A tile's registers count at its pin arrival plus the insertion delay from its Liberty.
foreach register $registers {
  set is_free([$register getName]) 1
}
set gated_arrivals {}
foreach sink $band_sinks {
  if {![info exists is_free([$sink getName])]} {
    lappend gated_arrivals [arrival $sink CLK]
  }
}
set free_arrivals [lmap register $registers {arrival $register CLK}]
set tile_arrivals [lmap feed $feeds {expr {[arrival [$block findInst [lindex $feed 0]] clk] + $tile_insertion}}]
set all_arrivals [concat $free_arrivals $gated_arrivals $tile_arrivals]
foreach kind {free gated tile} {
  set values [set ${kind}_arrivals]
  utl::info FLW 948 [format "Arrival, %s: %d, %.1f to %.1f ps, mean %.1f ps." $kind [llength $values] \
    [tcl::mathfunc::min {*}$values] [tcl::mathfunc::max {*}$values] [mean $values]]
}
set earliest [tcl::mathfunc::min {*}$all_arrivals]
set latest [tcl::mathfunc::max {*}$all_arrivals]
utl::info FLW 946 [format "Arrival over band and tiles: %.1f to %.1f ps, spread %.1f ps." $earliest $latest [expr {$latest - $earliest}]]


# Constraints with the tree built
# Port budgets count from the mean clock arrival at the registers, which exists only now.
# SDC_FILE is not set in this stage, so the mode SDC comes under its own name.
set ::clock_tree_built 1
source $::env(TOP_FUNC_SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement

report_clock_skew -digits 1
report_clock_latency -digits 1 -include_internal_latency

# Setup and hold repair at both corners
# Setup repair is capped, because it ran ten moves a minute over 569 endpoints in top-006,
# mostly on the fetch_ready input paths. Hold repair runs to the end.
repair_timing_helper -setup -max_iterations $::env(TOP_SETUP_REPAIR_MOVES)

# Hold with the HB delay cells
# The platform's *xp* pattern bars the HB cells, which give about twice the hold delay per
# area of a BUFx2, so they are freed for this pass only, as in the tile's flow.
# Hold repair stops with RSZ-0060 once its buffers reach a fifth of the cells, which ended
# the whole stage in top-008. What it placed until then stays.
set delay_cells [get_lib_cells */HB*_ASAP7_75t_*]
unset_dont_use $delay_cells

# Ready pins first
# A ready pin reaches its edge buffer's valid, count, pointer and credit registers over a
# gate or two, short of hold at the fast corner. Left to the resizer, the delay went onto
# the ready input ahead of its whole fanout, so the 64 head multiplexers took it too: a
# 158 ps HB4 cost fetch_ready's setup 50 ps (top-021). Each register that a ready reaches
# short of the hold margin therefore gets a delay cell at its own data pin, the shortest
# that brings its hold to the margin, or the longest that keeps its setup.
set ready_cells {HB1xp67_ASAP7_75t_R HB2xp67_ASAP7_75t_R HB3xp67_ASAP7_75t_R HB4xp67_ASAP7_75t_R}
set ready_fixes 0
foreach pin [get_fanout -from [get_ports {fetch_ready[*] rec_ready[*]}] -endpoints_only] {
  set hold [get_property $pin slack_min]
  if {$hold eq "INF" || $hold >= $::env(HOLD_SLACK_MARGIN)} {
    continue
  }

  # insert_buffer appends a number to the name, so the cell counts as a hold buffer.
  set buffer [insert_buffer -buffer_cell [lindex $ready_cells 0] -load_pins [list [get_full_name $pin]] \
    -buffer_name hold -net_name hold_net]
  set inst [$block findInst [get_full_name $buffer]]
  set chosen [lindex $ready_cells 0]
  foreach cell $ready_cells {
    $inst swapMaster [$db findMaster $cell]
    if {[get_property $pin slack_max] < 0} {
      break
    }
    set chosen $cell
    if {[get_property $pin slack_min] >= $::env(HOLD_SLACK_MARGIN)} {
      break
    }
  }
  $inst swapMaster [$db findMaster $chosen]
  incr ready_fixes
}
utl::info FLW 953 "$ready_fixes delay cells at registers behind the ready pins."

if {[catch {repair_timing_helper -hold} message]} {
  utl::warn FLW 945 "Hold repair stopped: $message"
}
set_dont_use $delay_cells
detailed_placement
estimate_parasitics -placement
report_wns -digits 1
report_tns -digits 1
report_worst_slack -min -digits 1

# Hold buffer share
# Counted as in the cell check: macros, fill and tap cells out, hold<n> cells from the resizer.
set cell_area 0.0
set hold_area 0.0
set hold_count 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master isFiller] || [$master getType] in {CORE_WELLTAP CORE_SPACER ENDCAP}} {
    continue
  }
  if {[regexp {^(TAPCELL|FILLER|DECAP)} [$master getName]]} {
    continue
  }
  set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  set cell_area [expr {$cell_area + $area}]
  if {[regexp {^hold[0-9]+$} [$inst getName]]} {
    incr hold_count
    set hold_area [expr {$hold_area + $area}]
  }
}
utl::info FLW 949 [format "Hold buffers: %d cells, %.1f of %.1f um2 (%.2f%%)." \
  $hold_count $hold_area $cell_area [expr {100.0 * $hold_area / $cell_area}]]
