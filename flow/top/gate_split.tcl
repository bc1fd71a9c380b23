# Clock gates split by the span of their registers

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set split_limit [expr {$::env(TOP_GATE_SPAN) * $dbu}]

# Cell kinds
# A cell with a clock pin, or a macro, is a register, as in the gate check.
proc split_is_register {inst} {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    return 1
  }
  foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] eq "CLOCK"} {
      return 1
    }
  }
  return 0
}

# Register clock pins behind a gate, through buffers
# Returns the pins and the buffers passed, or nothing when another kind of cell lies
# behind the gate, since moving a register past an inverter would change its clock edge.
proc split_registers {net} {
  set pins {}
  set buffers {}
  set frontier [list $net]
  while {[llength $frontier]} {
    set next {}
    foreach net $frontier {
      foreach iterm [$net getITerms] {
        if {[$iterm getIoType] ne "INPUT"} {
          continue
        }
        set inst [$iterm getInst]
        if {[split_is_register $inst]} {
          lappend pins $iterm
        } elseif {[string match BUF* [[$inst getMaster] getName]]} {
          lappend buffers $inst
          set output [[$inst findITerm Y] getNet]
          if {$output ne "NULL"} {
            lappend next $output
          }
        } else {
          return {}
        }
      }
    }
    set frontier $next
  }
  return [list $pins $buffers]
}

# Box and centre of a group of pins
proc split_box {group points} {
  set xs [lmap pin $group {lindex [dict get $points $pin] 0}]
  set ys [lmap pin $group {lindex [dict get $points $pin] 1}]
  return [list [tcl::mathfunc::min {*}$xs] [tcl::mathfunc::min {*}$ys] \
    [tcl::mathfunc::max {*}$xs] [tcl::mathfunc::max {*}$ys]]
}

proc split_centre {group points} {
  set x 0.0
  set y 0.0
  foreach pin $group {
    lassign [dict get $points $pin] pin_x pin_y
    set x [expr {$x + $pin_x}]
    set y [expr {$y + $pin_y}]
  }
  return [list [expr {$x / [llength $group]}] [expr {$y / [llength $group]}]]
}

# Halving the longer side of the box until each group fits the limit
proc split_groups {pins points limit} {
  lassign [split_box $pins $points] x_min y_min x_max y_max
  set width [expr {$x_max - $x_min}]
  set height [expr {$y_max - $y_min}]
  if {$width <= $limit && $height <= $limit} {
    return [list $pins]
  }
  if {$width >= $height} {
    set axis 0
    set middle [expr {($x_min + $x_max) / 2.0}]
  } else {
    set axis 1
    set middle [expr {($y_min + $y_max) / 2.0}]
  }
  set low {}
  set high {}
  foreach pin $pins {
    if {[lindex [dict get $points $pin] $axis] < $middle} {
      lappend low $pin
    } else {
      lappend high $pin
    }
  }
  return [concat [split_groups $low $points $limit] [split_groups $high $points $limit]]
}

# Box of a group in um, for the log
proc split_extent {group points dbu} {
  lassign [split_box $group $points] x_min y_min x_max y_max
  return [format "%.1f x %.1f um" [expr {($x_max - $x_min) / double($dbu)}] [expr {($y_max - $y_min) / double($dbu)}]]
}

# Gates
set gates {}
foreach inst [$block getInsts] {
  if {[string match ICGx* [[$inst getMaster] getName]]} {
    lappend gates $inst
  }
}

set clones 0
foreach gate $gates {
  set gated [[$gate findITerm GCLK] getNet]
  if {$gated eq "NULL"} {
    continue
  }
  set found [split_registers $gated]
  if {![llength $found]} {
    utl::warn FLW 942 "[$gate getName] drives a cell that is neither a buffer nor a register and is not split."
    continue
  }
  lassign $found pins buffers
  if {![llength $pins]} {
    continue
  }
  set points [dict create]
  foreach pin $pins {
    lassign [$pin getAvgXY] ok x y
    dict set points $pin [list $x $y]
  }
  set groups [split_groups $pins $points $split_limit]
  if {[llength $groups] == 1} {
    continue
  }

  # The gate keeps the group nearest to it, which goes first
  lassign [$gate getLocation] gate_x gate_y
  set master [$gate getMaster]
  set half_width [expr {[$master getWidth] / 2}]
  set half_height [expr {[$master getHeight] / 2}]
  set kept 0
  set nearest 1e18
  for {set index 0} {$index < [llength $groups]} {incr index} {
    lassign [split_centre [lindex $groups $index] $points] x y
    set distance [expr {abs($x - $gate_x - $half_width) + abs($y - $gate_y - $half_height)}]
    if {$distance < $nearest} {
      set kept $index
      set nearest $distance
    }
  }
  set groups [linsert [lreplace $groups $kept $kept] 0 [lindex $groups $kept]]

  # Clones
  # Every pin but GCLK joins the gate's own net, so enable, test enable, clock and supply
  # stay shared.
  for {set number 1} {$number < [llength $groups]} {incr number} {
    set group [lindex $groups $number]
    set name "[$gate getName]_split_$number"
    set clone [odb::dbInst_create $block $master $name]
    foreach iterm [$gate getITerms] {
      set mterm_name [[$iterm getMTerm] getName]
      if {$mterm_name eq "GCLK" || [$iterm getNet] eq "NULL"} {
        continue
      }
      [$clone findITerm $mterm_name] connect [$iterm getNet]
    }
    set clone_net [odb::dbNet_create $block ${name}_gclk]
    $clone_net setSigType [$gated getSigType]
    [$clone findITerm GCLK] connect $clone_net
    foreach pin $group {
      $pin disconnect
      $pin connect $clone_net
    }
    lassign [split_centre $group $points] x y
    $clone setLocation [expr {round($x) - $half_width}] [expr {round($y) - $half_height}]
    $clone setPlacementStatus PLACED
    $clone setSourceType TIMING
    incr clones
  }

  # Buffers left without loads
  set removed 1
  while {$removed} {
    set removed 0
    set remaining {}
    foreach buffer $buffers {
      set output [[$buffer findITerm Y] getNet]
      if {$output eq "NULL" || [llength [$output getITerms]] > 1 || [llength [$output getBTerms]]} {
        lappend remaining $buffer
        continue
      }
      odb::dbInst_destroy $buffer
      odb::dbNet_destroy $output
      set removed 1
    }
    set buffers $remaining
  }

  set clone_groups [lmap group [lrange $groups 1 end] {
    format "%d over %s" [llength $group] [split_extent $group $points $dbu]
  }]
  utl::info FLW 933 [format "%s: %d registers over %s, kept %d over %s, clones %s." \
    [$gate getName] [llength $pins] [split_extent $pins $points $dbu] \
    [llength [lindex $groups 0]] [split_extent [lindex $groups 0] $points $dbu] [join $clone_groups ", "]]
}

if {$clones} {
  detailed_placement
}
utl::info FLW 950 "$clones clock gate clones for register spans over $::env(TOP_GATE_SPAN) um."
