# Copy of the top's database with req_valid moved to the east edge
read_db $::env(REQUEST_EAST_FROM)
set block [ord::get_db_block]
set die [$block getDieArea]
set dbu [expr {double([$block getDbUnitsPerMicron])}]

place_pin -pin_name req_valid -layer M4 -force_to_die_boundary \
    -location [list [expr {[$die xMax] / $dbu}] [expr {[$die yMax] / 2.0 / $dbu}]] \
    -pin_size {0.2 0.024}

# Every shape of the port must now lie on the east edge
set shapes 0
foreach pin [[$block findBTerm req_valid] getBPins] {
    foreach box [$pin getBoxes] {
        if {[$box xMax] != [$die xMax]} {
            error "req_valid keeps a shape off the east edge"
        }
        incr shapes
    }
}
if {!$shapes} {
    error "req_valid has no pin"
}
puts "req_valid on the east edge at y = [expr {[$die yMax] / 2.0 / $dbu}] um"
write_db $::env(REQUEST_EAST_TO)
