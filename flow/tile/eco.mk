# tau_tile settings of the ECO stage on the routed tile (mk/tile.mk)
# They stand apart from config.mk and backend.mk, which are inputs of the
# earlier stages, so that a change here redoes the ECO stage only.

# Output ports: a delay cell goes in where fast-corner hold is under the
# target, unless the port's setup slack would fall under the floor (ps).
# The target keeps a few ps over sign-off's zero, since the inserted cell's
# own wires are not yet routed when it is chosen.
export TILE_ECO_PORT_HOLD_TARGET = 3
export TILE_ECO_PORT_SETUP_FLOOR = 10

# Clock pins: a buffer of its own for each register or clock gate whose clock
# slew at the slow corner exceeds this (ps). Sign-off's limit is 60 ps at TT;
# in tile-010 the one pin over it read 70.5 ps at the slow corner, and the
# next 37.0 ps.
export TILE_ECO_CLOCK_SLEW   = 50
export TILE_ECO_CLOCK_BUFFER = BUFx4_ASAP7_75t_SL
