# Floorplan, pin, layer and scan targets, run by check_floorplan.sh

set level $::env(CHECK_LEVEL)
read_db $::env(CHECK_ODB)
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [expr {double([$tech getDbUnitsPerMicron])}]
set die [$block getDieArea]
set core [$block getCoreArea]

set failures 0
proc result {ok name detail} {
    global failures
    if {$ok} {
        puts "PASS $name: $detail"
    } else {
        puts "FAIL $name: $detail"
        incr failures
    }
}

# The first few offenders, for a failing line
proc offenders {items} {
    if {![llength $items]} { return "" }
    return "; [llength $items] off: [join [lrange $items 0 5] {, }]"
}

# Targets by level
set top_layer [dict get {tile M6 top M7} $level]
set supply_layer [dict get {tile M6 top M7} $level]

# Pin layers by edge
# The block keeps the layers that chip integration is given (south M5, east M4
# and M6, west M4), each running across its edge.
set pin_layers [dict get {
    tile {north {M5 M3} south {M5 M3}}
    top {south M5 east {M4 M6} west M4}
} $level]

# Routing layers in the settings
result [expr {$::env(CHECK_MAX_ROUTING_LAYER) eq $top_layer}] "routing layer" \
    "MAX_ROUTING_LAYER is $::env(CHECK_MAX_ROUTING_LAYER), the $level routes up to $top_layer"
result [expr {$::env(CHECK_MIN_ROUTING_LAYER) eq "M2"}] "routing layer" \
    "MIN_ROUTING_LAYER is $::env(CHECK_MIN_ROUTING_LAYER), M1 is left to the cells"
set routing [$tech findLayer $::env(CHECK_MIN_CLK_ROUTING_LAYER)]
result [expr {$routing ne "NULL" && [$routing getRoutingLevel] <= [[$tech findLayer $top_layer] getRoutingLevel]}] \
    "routing layer" "MIN_CLK_ROUTING_LAYER is $::env(CHECK_MIN_CLK_ROUTING_LAYER)"

# Edge of a pin shape
proc edge_of {box die} {
    if {[$box yMin] <= [$die yMin]} { return south }
    if {[$box yMax] >= [$die yMax]} { return north }
    if {[$box xMin] <= [$die xMin]} { return west }
    if {[$box xMax] >= [$die xMax]} { return east }
    return inside
}

# Side that a port belongs on
# A block port outside the groups of the port table has no side, so it fails.
proc side_of {level port} {
    if {$level eq "tile"} {
        return [expr {[string match up_* $port] ? "north" : "south"}]
    }
    switch -glob $port {
        req_* - scan_* - clk - rst_n { return south }
        fetch_* - rec_* { return east }
        ahb_* - hclk - hresetn { return west }
        default { return none }
    }
}

# Pins: edge, layer and, in a tile, the x of each up_X against X
set top_level [[$tech findLayer $top_layer] getRoutingLevel]
set wrong_edge {}
set wrong_layer {}
set supply_pins {}
set supplies [dict create]
set pin_x [dict create]
set south 0
foreach bterm [$block getBTerms] {
    set port [$bterm getName]
    set boxes {}
    foreach pin [$bterm getBPins] {
        lappend boxes {*}[$pin getBoxes]
    }
    if {[$bterm getSigType] in {POWER GROUND}} {
        if {[llength $boxes]} {
            dict incr supplies [$bterm getSigType]
        }
        foreach shape $boxes {
            if {[[$shape getTechLayer] getName] ne $supply_layer} {
                lappend supply_pins "$port on [[$shape getTechLayer] getName]"
            }
        }
        continue
    }
    if {![llength $boxes]} {
        lappend wrong_edge "$port (not placed)"
        continue
    }
    set side [side_of $level $port]
    foreach box $boxes {
        set edge [edge_of $box $die]
        set layer [[$box getTechLayer] getName]
        if {$edge ne $side} {
            lappend wrong_edge "$port on $edge, planned $side"
        }
        if {![dict exists $pin_layers $edge] || $layer ni [dict get $pin_layers $edge]} {
            lappend wrong_layer "$port on $layer at $edge"
        }
    }
    set box [lindex $boxes 0]
    if {[edge_of $box $die] eq "south"} {
        incr south
    }
    dict set pin_x $port [expr {([$box xMin] + [$box xMax]) / 2}]
}
set wrong_edge [lsort -unique $wrong_edge]
set wrong_layer [lsort -unique $wrong_layer]
set layer_text {}
dict for {edge layers} $pin_layers {
    lappend layer_text "$edge [join $layers { or }]"
}
result [expr {[dict size $pin_x] > 0 && ![llength $wrong_edge]}] "pin edge" \
    "[dict size $pin_x] signal pins on their edges[offenders $wrong_edge]"
result [expr {[dict size $pin_x] > 0 && ![llength $wrong_layer]}] "pin layer" \
    "signal pins on [join $layer_text {, }][offenders $wrong_layer]"
foreach kind {POWER GROUND} {
    if {![dict exists $supplies $kind]} {
        lappend supply_pins "no $kind pin"
    }
}
result [expr {![llength $supply_pins]}] "supply layer" \
    "power and ground pins on $supply_layer[offenders $supply_pins]"

if {$level eq "tile"} {
    set misaligned {}
    set pairs 0
    dict for {port x} $pin_x {
        if {![string match up_* $port]} continue
        set twin [string range $port 3 end]
        incr pairs
        if {![dict exists $pin_x $twin] || [dict get $pin_x $twin] != $x} {
            lappend misaligned $port
        }
    }
    result [expr {$pairs > 0 && ![llength $misaligned]}] "pin alignment" \
        "$pairs north pins at the x of their south twin[offenders $misaligned]"
}

# Wires and grid above the top layer
set high {}
foreach net [$block getNets] {
    foreach swire [$net getSWires] {
        foreach shape [$swire getWires] {
            set layer [$shape getTechLayer]
            if {$layer ne "NULL" && [$layer getType] eq "ROUTING" && [$layer getRoutingLevel] > $top_level} {
                lappend high "[$net getName] on [$layer getName]"
                break
            }
        }
    }
}
result [expr {![llength $high]}] "routing layer" "nothing above $top_layer[offenders $high]"

# Cells: utilization, keep-outs and scan
set core_area [expr {[$core dx] * [$core dy] / $dbu / $dbu}]
set cell_area 0.0
set macros {}
set outside_core {}
set plain_flops {}
set scan_flops 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set name [$master getName]
    if {[$master isBlock]} {
        lappend macros $inst
        set cell_area [expr {$cell_area + [$master getWidth] * [$master getHeight] / $dbu / $dbu}]
        continue
    }
    if {[$master isFiller]} continue
    set cell_area [expr {$cell_area + [$master getWidth] * [$master getHeight] / $dbu / $dbu}]
    if {![$inst isPlaced]} {
        lappend outside_core "[$inst getName] (unplaced)"
    } else {
        set box [$inst getBBox]
        if {[$box xMin] < [$core xMin] || [$box xMax] > [$core xMax]
                || [$box yMin] < [$core yMin] || [$box yMax] > [$core yMax]} {
            lappend outside_core [$inst getName]
        }
    }
    if {[regexp {^SDF} $name]} {
        incr scan_flops
    } elseif {[regexp {^(DFF|DHL|DLL|ASYNC)} $name]} {
        lappend plain_flops "[$inst getName] ($name)"
    }
}

result [expr {![llength $outside_core]}] "keep-out" \
    "every cell inside the core[offenders $outside_core]"
result [expr {$scan_flops > 0 && ![llength $plain_flops]}] "scan" \
    "$scan_flops scan flops[offenders $plain_flops]"

set utilization [expr {100.0 * $cell_area / $core_area}]
if {$level eq "tile"} {
    # An outline held wide by the south pins can't reach the target from
    # below, so the lower bound applies only to an outline that the cells set.
    set target $::env(CHECK_TILE_UTILIZATION)
    set pin_share [expr {$south * 2 * 0.048 / ([$core dx] / $dbu)}]
    set pin_bound [expr {$pin_share >= 0.6}]
    set ok [expr {$utilization <= $target + 3 && ($pin_bound || $utilization >= $target - 5)}]
    result $ok "utilization" [format "%.1f%% of a %.0f um2 core, target %s%% (pins take %.0f%% of the south edge%s)" \
        $utilization $core_area $target [expr {100 * $pin_share}] \
        [expr {$pin_bound ? ", outline set by the pins" : ""}]]
} else {
    puts [format "INFO utilization: %.1f%% of a %.0f um2 core" $utilization $core_area]
}

# Macros: orientation and halo
if {[llength $macros]} {
    lassign [concat $::env(CHECK_MACRO_PLACE_HALO) 0 0] halo_x halo_y
    set halo_x [expr {round($halo_x * $dbu)}]
    set halo_y [expr {round($halo_y * $dbu)}]
    set turned {}
    set crowded {}
    foreach macro $macros {
        set master [[$macro getMaster] getName]
        set orient [$macro getOrient]
        set allowed [expr {[string match tau_tile $master] ? {R0} : {R0 MY}}]
        if {$orient ni $allowed} {
            lappend turned "[$macro getName] ($orient)"
        }
        set box [$macro getBBox]
        set x0 [expr {[$box xMin] - $halo_x}]
        set y0 [expr {[$box yMin] - $halo_y}]
        set x1 [expr {[$box xMax] + $halo_x}]
        set y1 [expr {[$box yMax] + $halo_y}]
        foreach inst [$block getInsts] {
            set inner [$inst getMaster]
            if {[$inner isBlock] || [$inner isFiller] || [$inner getType] in {CORE_WELLTAP ENDCAP}} continue
            set other [$inst getBBox]
            if {[$other xMax] > $x0 && [$other xMin] < $x1 && [$other yMax] > $y0 && [$other yMin] < $y1} {
                lappend crowded "[$inst getName] at [$macro getName]"
            }
        }
    }
    result [expr {![llength $turned]}] "macro orientation" \
        "[llength $macros] macros, tiles R0 and SRAMs upright[offenders $turned]"
    result [expr {![llength $crowded]}] "keep-out" \
        "no cell within the $::env(CHECK_MACRO_PLACE_HALO) um halo[offenders $crowded]"
} elseif {$level eq "top"} {
    result 0 "macro orientation" "the top holds no macros"
}

if {$failures} {
    puts "check_floorplan $level: FAIL ($failures)"
    exit 1
}
puts "check_floorplan $level: PASS"
