Release 006: make signoff on 3828d1d, resumed from release-005's stages
=======================================================================

What ran
--------

Commit 3828d1d changes only the top's global route stage
(``flow/top/global_route.tcl``). A clean clone of it was given a copy of
release-005's build folder without its sign-off, check and release logs, so
make found every tile stage and the top's stages up to the clock tree
complete, with the same input hashes, and redid the top from its global
route. ``make signoff`` ran once, as one command, from 02:49 UTC, and was stopped
at 05:41 UTC in the top's ECO stage, before the session ended, because the top
could no longer sign off (below). This is not a
run from an empty build folder: the stages it took over are those of
release-005, which ran from one.

Steps that ended, as ``make signoff`` printed them::

    step release-tile-cts: passed, 0 min
    step release-top-place: passed, 0 min
    step release-tile: passed, 0 min
    step release-tile-signoff: passed, 30 min

The tile's sign-off gave SIGNOFF PASS, 27 passed, with the same figures as in
release-005 except the mutants: 28 of 30 caught in the whole draw (93.3%,
against 29 of 30 in release-005) and 19 of 20 in control logic. It ran beside
the top's global route at three threads. The mutant that survived here and
not in release-005 was not looked at.

=====================================  ===========  ==============================
top stage (file times)                 finished     wall time
=====================================  ===========  ==============================
global route with repair, full route   04:07        78 min
detailed route (0 violations)          04:49        42 min
clock ECO and its route                05:16        27 min (no DRT-1231 retry)
threshold swaps                        05:29        13 min
cell ECO plan                          stopped      at 05:41
=====================================  ===========  ==============================

The top's global route
----------------------

The stage repeated release-005 up to its last incremental route, which again
left 8 overflows. The stage then routed the whole design again with the
router's extra iterations::

    The incremental route left overflow 8; routing again in full
    Total          9945176       2527811           25.42%             0 /  0 /  0
    After repair on global-route parasitics
    wns max -33.4
    tns max -141.6
    worst slack min -26.8
    Gate to the detailed route: overflow 0, setup WNS -33.4 ps against -47.2 ps

The new route gave up the setup that the repairs had reached on the
incremental routes (0.0 ps), because no repair runs after it. The worst paths
run from a lane queue's offer register through the crossbar's grant to an
edge buffer's head register (``crossbar.queue[0].lane_queue.offer_valid`` to
``fetch_edge[4].buffer.data[31]``), with 167 ps in one OR5x1.

After the detailed route
------------------------

On extracted wires the routed top read -99.1 ps of setup and -18.7 ps of hold
at the clock ECO's session, and the swap session listed 131 pins over the
320 ps slew limit, 33 of them between 400 and 430 ps. The threshold swaps (31 slew drivers to SLVT, 1,071
cells on setup paths one flavor faster, 405 on hold paths one slower) and the
plan's sizing brought setup to +11.4 ps and hold to -20.4 ps in the cell ECO's
plan session::

    [INFO FLW-0963] 1071 cells on setup paths swapped one flavor faster.
    worst slack max 11.4
    worst slack min -20.4

The clock tree of this placement is the miss that no later stage can repair.
The clock ECO found the column 3 lower tile's clock pin 70 ps later than the
other tiles'::

    [INFO FLW-1001] before: u_tile_lower_3/clk at 383.3 ps, its registers 571.1 to 613.9 ps.
    [INFO FLW-1001] before: u_tile_lower_2/clk at 309.0 ps, its registers 496.8 to 539.6 ps.
    [INFO FLW-1007] u_tile_lower_3/clk: wish -45.2 ps, allowance -24.9 ps (outputs' setup 3.598899), 0 stages.

Its registers therefore reach 613.9 ps against the flat insertion limit of
595 ps, and the clock ECO can only add delay. The run was stopped there. Why
the clock tree stage placed that tile's pin so late was not looked at.

Not checked
-----------

The top's cell ECO with the whole-net slew grouping, its final database, its
sign-off, the own checks on it and the throughput run did not run.
