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
# Every load of such a net is grouped behind the new buffers. In release-004 the loads
# left on the driver got a new tree from the ECO route, and 28 of them read up to
# 356.6 ps at sign-off.
TOP_ECO_SLEW_WHOLE_NET = 1
# A driver weaker than x4 of such a net is sized up when its farthest new buffer
# lies more than this (um) away (flow/top/eco_route_plan.tcl).
TOP_ECO_SLEW_DRIVER_REACH = 20
# A group of such a net farther than this (um) from its driver gets its buffer halfway.
TOP_ECO_SLEW_REPEAT_REACH = 40
# Clock leaves: a leaf whose register clock pins read over this slew (ps, slow corner,
# flow's extraction) gets a stronger driver. Sign-off read 74.8 ps at SS for 61.5 ps at TT
# on release-008's worst leaf, against the TT limit of 60 ps.
TOP_ECO_CLOCK_SIZE_SLEW = 62
# Late clock leaves: a leaf whose latest register reads past this arrival (ps, slow corner,
# flow's extraction) gets the strongest clock buffer as its driver, or above it where its
# driver is that already (flow/top/eco_route_plan.tcl). The flat check's limit is 595 ps.
# A leaf that no ECO touched moved 0.5 ps from the second round's plan to sign-off in
# release-011; sizing a buffer reroutes its net, which can also make the leaf later (9 ps
# there), so only leaves within 2 ps of the limit are sized.
TOP_ECO_CLOCK_LATE = 593
# Setup margin of the sizing in the second round's plan (ps). In release-010 that round sized
# the worst paths to 11.1 ps, its route took 13.8 ps from one of them, and the swaps after it
# left -0.3 ps, the only setup miss at sign-off.
TOP_ECO_LAST_SIZE_MARGIN = 25

# Clock pins: no clock buffer is added. The top's tree is balanced across the
# band and the tiles' registers, and a buffer of its own would move a
# register's arrival by a buffer's delay.
TOP_ECO_CLOCK_SLEW   = 100000
TOP_ECO_CLOCK_BUFFER = BUFx4_ASAP7_75t_SL

# Clock ECO (flow/top/eco_clock_plan.tcl), ahead of the cell ECO
# Targets at the slow corner on the flow's extracted wires. Sign-off's clock arrivals on
# top-031 were 0.9575 times the flow's less 12.6 ps (fit over its 22,293 register sinks,
# residual within 1.8 ps), so its 47.15 ps port window is 49.2 ps here; 43 leaves 6 ps.
# The skew target counts from the latest register. Release-010, with the clock gates split
# before the tree, read 88.8 ps of flat skew slow and 76.4 ps fast at this target.
TOP_CLOCK_SKEW_TARGET = 88
TOP_CLOCK_PORT_WINDOW = 43
TOP_CLOCK_SETUP_FLOOR = $(TOP_ECO_SETUP_FLOOR)
TOP_CLOCK_HOLD_TARGET = $(TOP_ECO_HOLD_TARGET)
# A tile's registers after its clock pin, from the flat check on top-031 with tile-019:
# the earliest at 459.6 ps in u_tile_upper_0 (pin at 271.8 ps), the latest at 583.7 ps in
# u_tile_lower_3 (pin at 353.1 ps).
TOP_CLOCK_TILE_EARLIEST = 187.8
TOP_CLOCK_TILE_LATEST   = 230.6
# Stages as the tree's own delay stages; the first drives its group of sinks.
TOP_CLOCK_BUFFER      = BUFx6f_ASAP7_75t_L
TOP_CLOCK_FIRST_STAGE = 20
TOP_CLOCK_NEXT_STAGE  = 16.5
TOP_CLOCK_MAX_STAGES  = 4
TOP_CLOCK_MIN_WISH    = 2
# No register goes past the flat check's 595 ps less 10 ps. In release-010 the moved
# registers came 1.5 to 6.6 ps later than planned on sign-off's parasitics, and a leaf
# planned under the ceiling of 589 ps gave one of its registers 595.1 ps.
TOP_CLOCK_CEILING     = 585
# Sinks that stay on a leaf net whose other sinks move came up to 10.5 ps earlier in that
# build, so those within 12 ps of the target move as well.
TOP_CLOCK_SPLIT_MARGIN = 12
# Sinks that move apart from their leaf have this much less allowance (ps): in release-008
# such groups came up to 24.5 ps later than planned, whole leaves within 4.4 ps.
TOP_CLOCK_SPLIT_ALLOWANCE_MARGIN = 25

# The ECO's sessions read the mode SDC as eco_sdc.tcl resolved it on extracted wires
# (5_route_eco.sdc, mk/top.mk).
TOP_ECO_ENV = TILE_SDC=$(abspath $(TOP_PNR_RESULTS))/5_route_eco.sdc \
	TOP_MODE_SDC=$(abspath constraints/tau_top_func.sdc) \
	TILE_ECO_HOLD_TARGET=$(TOP_ECO_HOLD_TARGET) TILE_ECO_SETUP_FLOOR=$(TOP_ECO_SETUP_FLOOR) \
	TILE_ECO_PORT_HOLD_TARGET=$(TOP_ECO_PORT_HOLD_TARGET) \
	TILE_ECO_SLEW_TARGET=$(TOP_ECO_SLEW_TARGET) TILE_ECO_SLEW_LOADS=$(TOP_ECO_SLEW_LOADS) \
	TILE_ECO_SLEW_BUFFER=$(TOP_ECO_SLEW_BUFFER) TILE_ECO_SLEW_WHOLE_NET=$(TOP_ECO_SLEW_WHOLE_NET) \
	TOP_ECO_SLEW_DRIVER_REACH=$(TOP_ECO_SLEW_DRIVER_REACH) TOP_ECO_SLEW_REPEAT_REACH=$(TOP_ECO_SLEW_REPEAT_REACH) \
	TOP_ECO_CLOCK_SIZE_SLEW=$(TOP_ECO_CLOCK_SIZE_SLEW) TOP_ECO_CLOCK_LATE=$(TOP_ECO_CLOCK_LATE) \
	TILE_ECO_CLOCK_SLEW=$(TOP_ECO_CLOCK_SLEW) TILE_ECO_CLOCK_BUFFER=$(TOP_ECO_CLOCK_BUFFER) \
	TOP_ECO_TILE_HOLD_TARGET=$(TOP_ECO_TILE_HOLD_TARGET) \
	TOP_CLOCK_SKEW_TARGET=$(TOP_CLOCK_SKEW_TARGET) TOP_CLOCK_PORT_WINDOW=$(TOP_CLOCK_PORT_WINDOW) \
	TOP_CLOCK_SETUP_FLOOR=$(TOP_CLOCK_SETUP_FLOOR) TOP_CLOCK_HOLD_TARGET=$(TOP_CLOCK_HOLD_TARGET) \
	TOP_CLOCK_TILE_EARLIEST=$(TOP_CLOCK_TILE_EARLIEST) TOP_CLOCK_TILE_LATEST=$(TOP_CLOCK_TILE_LATEST) \
	TOP_CLOCK_BUFFER=$(TOP_CLOCK_BUFFER) TOP_CLOCK_FIRST_STAGE=$(TOP_CLOCK_FIRST_STAGE) \
	TOP_CLOCK_NEXT_STAGE=$(TOP_CLOCK_NEXT_STAGE) TOP_CLOCK_MAX_STAGES=$(TOP_CLOCK_MAX_STAGES) \
	TOP_CLOCK_MIN_WISH=$(TOP_CLOCK_MIN_WISH) TOP_CLOCK_CEILING=$(TOP_CLOCK_CEILING) \
	TOP_CLOCK_SPLIT_MARGIN=$(TOP_CLOCK_SPLIT_MARGIN) \
	TOP_CLOCK_SPLIT_ALLOWANCE_MARGIN=$(TOP_CLOCK_SPLIT_ALLOWANCE_MARGIN) \
	TOP_TILE_ECO_ROUTE=$(abspath flow/tile/eco_route.tcl) TOP_TILE_ECO_PLAN=$(abspath flow/tile/eco_route_plan.tcl)
