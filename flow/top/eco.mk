# tau_top settings of the ECO stage on the routed top (mk/top.mk)
# The stage runs the tile's ECO scripts, which read their settings from the
# TILE_ECO_ variables; the top hands them its own values on the command line.
# They stand apart from config.mk and backend.mk, so that a change here redoes
# the ECO stage only.

# Hold target and setup floor (ps), as in the tile: a delay cell goes in front
# of each register input and output port under the hold target unless setup
# would fall under the floor. On top-030's routed database 24 endpoints missed
# hold at FF (worst -7.4 ps) and 17 at SS (worst -10.4 ps), all of them band
# registers fed from a lower tile's fetch_data pins.
TOP_ECO_HOLD_TARGET      = 8
TOP_ECO_SETUP_FLOOR      = 10
TOP_ECO_PORT_HOLD_TARGET = 3

# Band registers whose worst hold path starts at a tile's output get a delay cell up to this
# target (ps). The flat check over both levels read them about 29 ps worse than the top's
# own timing on top-030 (flow/top/eco_route_plan.tcl), so the target is that much over
# the register target above, rounded up.
TOP_ECO_TILE_HOLD_TARGET = 40

# Wide nets: in top-030, 14 pins at FF and 10 at SS and TT read over the 320 ps
# limit, the worst place47188/A at 346 ps and ten B1 pins of one net's loads.
TOP_ECO_SLEW_TARGET = 280
TOP_ECO_SLEW_LOADS  = 40
TOP_ECO_SLEW_BUFFER = BUFx6f_ASAP7_75t_L

# Clock pins: no clock buffer is added. The top's tree is balanced across the
# band and the tiles' registers, and a buffer of its own would move a
# register's arrival by a buffer's delay.
TOP_ECO_CLOCK_SLEW   = 100000
TOP_ECO_CLOCK_BUFFER = BUFx4_ASAP7_75t_SL

TOP_ECO_ENV = TILE_SDC=$(abspath constraints/tau_top_func.sdc) \
	TILE_ECO_HOLD_TARGET=$(TOP_ECO_HOLD_TARGET) TILE_ECO_SETUP_FLOOR=$(TOP_ECO_SETUP_FLOOR) \
	TILE_ECO_PORT_HOLD_TARGET=$(TOP_ECO_PORT_HOLD_TARGET) \
	TILE_ECO_SLEW_TARGET=$(TOP_ECO_SLEW_TARGET) TILE_ECO_SLEW_LOADS=$(TOP_ECO_SLEW_LOADS) \
	TILE_ECO_SLEW_BUFFER=$(TOP_ECO_SLEW_BUFFER) \
	TILE_ECO_CLOCK_SLEW=$(TOP_ECO_CLOCK_SLEW) TILE_ECO_CLOCK_BUFFER=$(TOP_ECO_CLOCK_BUFFER) \
	TOP_ECO_TILE_HOLD_TARGET=$(TOP_ECO_TILE_HOLD_TARGET) \
	TOP_TILE_ECO_ROUTE=$(abspath flow/tile/eco_route.tcl) TOP_TILE_ECO_PLAN=$(abspath flow/tile/eco_route_plan.tcl)
