# Layer adjustments at global route

# The first trial route put 51% of M2 and 42% of M3 to use against 10% of M5
# and 0.4% of M6, and detailed routing then spent 48 minutes in its first pass
# on the crowded lower layers. Offering less of M2 and M3 moves the longer nets
# up, where the tracks are free.
set_global_routing_layer_adjustment M2 0.50
set_global_routing_layer_adjustment M3 0.40
set_global_routing_layer_adjustment M4-M6 0.15

# Slew margin of the repair after global route
# The global-route estimate of a scan enable net of 109 loads came out under the limit,
# and the extracted net read 391 ps at SS against 320 ps (tile-015). The stock repair that
# follows this step therefore works to the margin of the clock tree stage's repair.
set ::env(SLEW_MARGIN) $::env(TILE_SLEW_MARGIN)

