# tau_tile settings of the ECO stage on the routed tile (mk/tile.mk)
# They stand apart from config.mk and backend.mk, which are inputs of the
# earlier stages, so that a change here redoes the ECO stage only.

# Hold target and setup floor (ps)
# A delay cell goes in front of every register input and output port whose
# hold slack is under the target, unless its setup slack would fall under the
# floor. The threshold swaps keep both as well. Detailed routing took the
# worst fast-corner hold from +2.4 ps (global route estimate) to -11.3 ps in
# tile-013, and flat timing at the top reads hold inside a tile 4 to 6 ps
# worse than the tile alone, so the target leaves that much over zero.
export TILE_ECO_HOLD_TARGET = 8
export TILE_ECO_SETUP_FLOOR = 10

# At an output port the candidates stop at the first cell that brings hold to
# this (ps). A longer cell on a scan feedthrough costs setup that the plan
# cannot see, since the cell's own wires are not yet routed when it is chosen.
export TILE_ECO_PORT_HOLD_TARGET = 3

# Clock pins: a buffer of its own for each register or clock gate whose clock
# slew at the slow corner exceeds this (ps). Sign-off's limit is 60 ps at TT;
# in tile-010 the one pin over it read 70.5 ps at the slow corner, and the
# next 37.0 ps.
export TILE_ECO_CLOCK_SLEW   = 50
export TILE_ECO_CLOCK_BUFFER = BUFx4_ASAP7_75t_SL

# Wide nets: loads over this slew at the slow corner (ps, sign-off's limit is
# 320) are split into groups of at most TILE_ECO_SLEW_LOADS, each behind a
# buffer of its own. In tile-015 the other nets on scan enable pins met the
# limit with up to 88 loads on a BUFx10 and up to 59 on a BUFx6f.
export TILE_ECO_SLEW_TARGET = 280
export TILE_ECO_SLEW_LOADS  = 40
export TILE_ECO_SLEW_BUFFER = BUFx6f_ASAP7_75t_L
