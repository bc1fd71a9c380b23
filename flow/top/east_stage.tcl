# Placement of the east end's registers
# The placer left the record edge buffers next to the SRAMs, up to 570 um from their pins,
# and spread the lane queues from x 190 to 540 um, because every one of their registers has
# more connections to the west than to the pins. The registers of each edge buffer are
# therefore placed in the rows of their own pins, head registers nearest the edge, and each
# lane queue's registers in a box of its own west of them. They are fixed for global
# placement, which then places the logic between them, and set free again after it.

source [file join [file dirname [info script]] outline.tcl]

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]

proc dbu {microns} {
  return [expr {round($microns * [[ord::get_db_block] getDbUnitsPerMicron])}]
}

proc plain_name {inst} {
  return [string map {\\ {}} [$inst getName]]
}

# Rows of the band and their free sites
# A row that meets a macro is split, so each height keeps a list of segments. The rows
# under the tiles' halo are left out.
set ::row_height [[lindex [$block getRows] 0] getBBox]
set ::row_height [expr {[$::row_height yMax] - [$::row_height yMin]}]
set ::band_rows [dict create]
foreach row [$block getRows] {
  set box [$row getBBox]
  if {[$box yMax] > [dbu [expr {$::top_band_height - 2.5}]]} {
    continue
  }
  dict lappend ::band_rows [$box yMin] [list $row [$box xMin] [$box xMax] [[$row getSite] getWidth]]
}
set ::occupied [dict create]
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] in {FIRM LOCKED COVER} && ![[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    dict lappend ::occupied [$box yMin] [list [$box xMin] [$box xMax]]
  }
}

proc row_at {y} {
  set y0 [expr {$y - ($y - [lindex [lsort -integer [dict keys $::band_rows]] 0]) % $::row_height}]
  if {![dict exists $::band_rows $y0]} {
    return ""
  }
  return $y0
}

# Next free slot in the rows at y, walking west from x_end; returns the slot's west x or ""
# The slot is taken unless commit is 0.
proc take_slot {y x_end width x_limit {commit 1}} {
  if {![dict exists $::band_rows $y]} {
    return ""
  }
  foreach segment [lsort -integer -decreasing -index 1 [dict get $::band_rows $y]] {
    lassign $segment row row_x0 row_x1 site
    set x [expr {min($x_end, $row_x1) - $width}]
    set x [expr {$row_x0 + (($x - $row_x0) / $site) * $site}]
    while {$x >= max($row_x0, $x_limit)} {
      set clash 0
      if {[dict exists $::occupied $y]} {
        foreach span [dict get $::occupied $y] {
          lassign $span a b
          if {$x < $b && $a < $x + $width} {
            set clash 1
            set x [expr {$row_x0 + (($a - $width - $row_x0) / $site) * $site}]
            break
          }
        }
      }
      if {!$clash} {
        if {$commit} {
          dict lappend ::occupied $y [list $x [expr {$x + $width}]]
          dict set ::slot_row $y $row
        }
        return $x
      }
    }
  }
  return ""
}

proc fix_at {inst x y} {
  set row [dict get $::slot_row $y]
  $inst setOrient [$row getOrient]
  $inst setLocation $x $y
  $inst setPlacementStatus FIRM
}

# Columns of registers
# Each stack is a list of registers, bottom first, put one above the other at one x. Stacks
# fill tiers of rows from x_east westwards, a tier being as tall as its first stack, and a
# new tier starts when a stack is taller or the tier is tier_width wide. Each stack is followed
# by a gap of spacing times a register's width for the logic that feeds it. A stack that
# meets a tap cell at the west end of its tier goes to the next tier. Returns the westmost
# x and the number of rows used, or -1 rows when the stacks do not fit.
proc stack_columns {stacks rows x_east tier_width spacing x_limit} {
  set west $x_east
  set row_index 0
  set tier_height 0
  set x $x_east
  foreach stack $stacks {
    set height [llength $stack]
    set gap [expr {round($spacing * [[[lindex $stack 0] getMaster] getWidth])}]
    for {set attempt 0} {$attempt < 2} {incr attempt} {
      if {$attempt > 0 || $height > $tier_height || $x_east - $x >= $tier_width} {
        incr row_index $tier_height
        set tier_height $height
        set x $x_east
      }
      if {$row_index + $height > [llength $rows]} {
        return [list $west -1]
      }
      set levels [lrange $rows $row_index [expr {$row_index + $height - 1}]]
      set fits 1
      foreach inst $stack level $levels {
        if {[take_slot $level $x [[$inst getMaster] getWidth] $x_limit 0] eq ""} {
          set fits 0
          break
        }
      }
      if {$fits} {
        break
      }
    }
    if {!$fits} {
      return [list $west -1]
    }
    set stack_west $x
    foreach inst $stack level $levels {
      set slot [take_slot $level $x [[$inst getMaster] getWidth] $x_limit]
      fix_at $inst $slot $level
      set stack_west [expr {min($stack_west, $slot)}]
    }
    set x [expr {$stack_west - $gap}]
    set west [expr {min($west, $stack_west)}]
  }
  return [list $west [expr {$row_index + $tier_height}]]
}

# Registers in stacks of at most height, in the given order
proc chunks {regs height} {
  set stacks {}
  for {set first 0} {$first < [llength $regs]} {incr first $height} {
    lappend stacks [lrange $regs $first [expr {$first + $height - 1}]]
  }
  return $stacks
}

# Registers of the east end, by owner
set ::slot_row [dict create]
set edge_regs [dict create]
set queue_bits [dict create]
set queue_control [dict create]
foreach inst [$block getInsts] {
  if {[$inst findITerm SI] eq "NULL"} {
    continue
  }
  set name [plain_name $inst]
  if {[regexp {^record_column\[(\d)\]\.edge_buffer\.(data|entry\[(\d)\])\[(\d+)\]} $name -> column kind entry bit]} {
    set rank [expr {$kind eq "data" ? 0 : $entry + 1}]
    dict lappend edge_regs rec_data\[[expr {192 * $column + $bit}]\] [list $rank $inst]
  } elseif {[regexp {^fetch_edge\[(\d)\]\.buffer\.(data|entry\[(\d)\])\[(\d+)\]} $name -> port kind entry bit]} {
    set rank [expr {$kind eq "data" ? 0 : $entry + 1}]
    dict lappend edge_regs fetch_data\[[expr {64 * $port + $bit}]\] [list $rank $inst]
  } elseif {[regexp {^record_column\[(\d)\]\.edge_buffer\.(valid|stored|read_pointer|write_pointer|credit)} $name -> column]} {
    dict lappend edge_regs rec_valid\[$column\] [list 0 $inst]
  } elseif {[regexp {^fetch_edge\[(\d)\]\.buffer\.(valid|stored|read_pointer|write_pointer|credit)} $name -> port]} {
    dict lappend edge_regs fetch_valid\[$port\] [list 0 $inst]
  } elseif {[regexp {^crossbar\.band_valid\[(\d)\]} $name -> lane]} {
    dict lappend queue_control $lane $inst
  } elseif {[regexp {^crossbar\.queue\[(\d)\]\.lane_queue\.offer_(word|port)\[(\d+)\]} $name -> lane kind bit]} {
    dict lappend queue_bits $lane [list $kind $bit -1 $inst]
  } elseif {[regexp {^crossbar\.queue\[(\d)\]\.lane_queue\.entry\[(\d+)\]\.stored_(word|port)\[(\d+)\]} $name -> lane entry kind bit]} {
    dict lappend queue_bits $lane [list $kind $bit $entry $inst]
  } elseif {[regexp {^crossbar\.queue\[(\d)\]\.} $name -> lane] || [regexp {^queue_reset\[(\d)\]} $name -> lane]} {
    dict lappend queue_control $lane $inst
  }
}
if {[dict size $edge_regs] != 8 * 65 + 4 * 193 || [dict size $queue_bits] != 8 || [dict size $queue_control] != 8} {
  utl::error FLW 924 "East stage: [dict size $edge_regs] edge bits and [dict size $queue_bits] lane queues found."
}

set rows_y [lsort -integer [dict keys $::band_rows]]
set register_width [[[lindex [dict get $queue_control 0] 0] getMaster] getWidth]

# Edge buffers
# Each bit's head register and entries stand one above the other, so the entry outputs
# reach the head multiplexer on vertical layers and the only horizontal wires per bit are
# the written word from the west and the pin wire to the east. A buffer's valid, pointer,
# count and credit registers stand in stacks of the same height at the place of its valid
# pin. The stacks follow the pins from the south, and all tiers are about as wide, so the
# buffers cover the band's rows evenly.
set spacing $::env(TOP_EDGE_SPACING)
set edge_x [expr {[$core xMax] - [dbu 0.5]}]
set pins_by_y {}
foreach pin_name [dict keys $edge_regs] {
  set box [[lindex [[$block findBTerm $pin_name] getBPins] 0] getBBox]
  lappend pins_by_y [list $pin_name [expr {([$box yMin] + [$box yMax]) / 2}]]
}
set stacks {}
set rows_used 0
foreach pin [lsort -integer -index 1 $pins_by_y] {
  set regs {}
  foreach reg [lsort -integer -index 0 [dict get $edge_regs [lindex $pin 0]]] {
    lappend regs [lindex $reg 1]
  }
  if {[string match *valid* [lindex $pin 0]]} {
    set regs [chunks $regs [expr {[string match rec_* [lindex $pin 0]] ? 5 : 3}]]
  } else {
    set regs [list $regs]
  }
  foreach stack $regs {
    lappend stacks $stack
    incr rows_used [llength $stack]
  }
}
set pitch [expr {(1.0 + $spacing) * $register_width}]
set tier_width [expr {1.03 * $rows_used * $pitch / [llength $rows_y]}]
lassign [stack_columns $stacks $rows_y $edge_x $tier_width $spacing [expr {[$core xMax] - [dbu 160.0]}]] \
  edge_west rows_taken
if {$rows_taken < 0} {
  utl::error FLW 926 "East stage: the edge buffers do not fit the band's [llength $rows_y] rows."
}

# Lane queues
# Each queue's registers fill a box of their own, four across and two high between the
# macro row and the edge buffers: the lower row's lanes 0 to 3 in the south half of the
# band and the upper row's lanes 4 to 7 in the north half. Within a box each bit's output
# register and its entries stand one above the other, like an edge buffer's, and the
# queue's control registers and reset copy follow in stacks of the same height, with the
# lane's band valid register, which the queue's entry gates take their enables from. Left
# to the placer, that register stood up to 126 um from the gates (top-020). A channel of
# 6 um between the macro row and the boxes took the overflow off the macros' edge but
# into the narrower boxes, 2,968 overflows against 449 without it (top-021, top-022).
set queue_spacing $::env(TOP_QUEUE_SPACING)
set queue_east [expr {$edge_west - [dbu 2.0]}]
set queue_width [expr {($queue_east - [dbu $::top_east_x]) / 4}]

set half [expr {[llength $rows_y] / 2}]
set queue_west $queue_east
dict for {lane bits} $queue_bits {
  set stacks {}
  foreach kind {word port} {
    set slices [dict create]
    foreach reg [lsort -integer -index 2 $bits] {
      lassign $reg reg_kind bit entry inst
      if {$reg_kind eq $kind} {
        dict lappend slices $bit $inst
      }
    }
    foreach bit [lsort -integer [dict keys $slices]] {
      lappend stacks [dict get $slices $bit]
    }
  }
  set height [llength [lindex $stacks 0]]
  set control [lsort -command {apply {{a b} {string compare [plain_name $a] [plain_name $b]}}} \
    [dict get $queue_control $lane]]
  lappend stacks {*}[chunks $control $height]
  set box_x1 [expr {$queue_east - (3 - $lane % 4) * $queue_width}]
  set box_rows [lrange $rows_y [expr {($lane / 4) * $half}] [expr {($lane / 4) * $half + $half - 1}]]
  set tier_width [expr {$queue_width - (1.0 + $queue_spacing) * $register_width}]
  lassign [stack_columns $stacks $box_rows $box_x1 $tier_width $queue_spacing [expr {$box_x1 - $queue_width}]] \
    box_west box_used
  if {$box_used < 0} {
    utl::error FLW 927 "East stage: lane queue $lane does not fit its box."
  }
  set queue_west [expr {min($queue_west, $box_x1 - $queue_width)}]
}

utl::info FLW 928 [format "East stage: edge buffers from x %.1f um, lane queues from x %.1f um to the edge." \
  [expr {$edge_west / double($dbu)}] [expr {$queue_west / double($dbu)}]]
