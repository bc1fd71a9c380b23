Release 004: make signoff from an empty build folder (candidate for release 1.0, not released)
==============================================================================================

What ran
--------

A clean clone of commit 2617f32 was made in a new folder, with ``build``
linked to an empty folder beside it, and ``make signoff`` was started once,
as one command, at 08:18 UTC. No file of the checkout was changed while it
ran. It ended at 12:18 UTC: 240 minutes from an empty folder to both
sign-offs, the own checks, the checks on their broken inputs and the
throughput run.

The clone's folder had no copy of the specification's locked limits beside
it, so the tile's sign-off step inside ``make signoff`` judged ``lock`` as not
applicable. The locked copies were linked beside the clone at 09:45, after
that step and before the top's sign-off; ``signoff lock`` in the clone then
gave ``LOCK PASS``.

Steps, as ``make signoff`` printed them::

    step release-tile-cts: passed, 7 min
    step release-top-place: passed, 15 min
    step release-tile: passed, 47 min
    step release-tile-signoff: passed, 22 min
    step release-top: passed, 126 min
    step release-checks: passed, 17 min
    step release-checks-bad: passed, 3 min
    step release-throughput: passed, 2 min
    step release-top-signoff: FAILED, 35 min
    tau_tile: PASS
    tau_top: FAIL
    8 steps passed, 1 failed

=====================================  ===========  ==============================
stage (file times of the databases)    finished     wall time
=====================================  ===========  ==============================
tile synthesis to clock tree           08:26        8 min
top synthesis to placement             08:41        15 min (beside the tile)
tile global and detailed route, ECO    09:10        44 min
tile views, picture                    09:13        3 min
tile sign-off (-j 3)                   09:36        22 min
top clock tree                         09:42        6 min
top global route with repair           10:11        29 min
top detailed route                     10:39        27 min (router 1,602 s)
top ECO stage (clock ECO, cell ECO)    11:36        57 min
top final, GDS, picture                11:42        6 min
top sign-off (-j 12) beside checks     12:18        35 min
=====================================  ===========  ==============================

The top's clock tree waited 23 minutes for the tile's sign-off, which
``make signoff`` runs in the same branch as the tile's views; it needs only
the views. Both ECO routes stopped once with DRT-1231 on a pin of
``crossbar.queue[2].lane_queue`` (a different register in each) and routed
clean at their second attempt, as in earlier builds.

Verdicts
--------

``signoff run signoff/tau_tile.toml -j 3 --record`` (step release-tile-signoff)::

    SIGNOFF PASS tau_tile: 26 passed; not applicable: lock, frozen, macros, antenna, rebuilt, levels, faults, record

``signoff run signoff/tau_tile.toml --release -j 3`` on the same build, in its
own output folder, after the locked copies were linked (09:45 to 10:10)::

    SIGNOFF PASS tau_tile: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults

``signoff run signoff/tau_top.toml -j 12 --record`` (step release-top-signoff)::

    FAIL  electrical   7 of 13 items passed, 428 s
            fail slew/func/SS: 28 pins over; worst slew_eco_3268887/A 0.3566 ns (at most 0.32), _112139_/A 0.3563 ns (at most 0.32)
            fail slew/func/TT: 27 pins over; worst slew_eco_3268887/A 0.3574 ns (at most 0.32), _112139_/A 0.357 ns (at most 0.32)
            fail slew/func/FF: 36 pins over; worst slew_eco_3268887/A 0.3738 ns (at most 0.32), _112139_/A 0.3734 ns (at most 0.32)
    SIGNOFF FAIL tau_top (not signed off): 28 passed; failed: electrical; not applicable: frozen, antenna, rebuilt, faults, record

The shift mode fails on the same pins. Every other check of the top passed,
``lock`` included. So this run is not release 1.0: the tile is signed off,
the top is not, and no tag was made.

The slew miss
-------------

The failing pins are loads of one net, ``net49262``: a buffer from the
placement's repair (``place49264``, BUFx6f) drives 68 loads spread over about
30 x 13 um at the east end of the band (x 553 to 582 um, y 24 to 37 um). On
the routed database before the ECO its loads stood under the ECO's 280 ps
target except six; the cell ECO's plan put those six behind a new BUFx6f
(``slew_eco_3268887``, at the net's far corner), and its route connected the
net again. After that route the ECO's own report listed 43 pins over 320 ps,
34 of them loads of ``net49262`` (the worst 376.9 ps). The swap session then
moved the drivers of these nets to SLVT, as its rule for a net over the limit
says; that cleared the other nets and brought ``net49262`` to 356.6 ps and no
further. All 28 pins over the limit at SS in sign-off are its loads. The ECO stage has no step that
stops or repairs a net that stays over the limit after its swaps, so the
stage passed and the miss reached sign-off.

top-033, from the same flow, had no such net: its placement differs from
this run's in pin order only (below), and from there the trees, routes and
ECO plans diverge. Why the net's other loads rose from under 280 ps to
377 ps when six loads left it lies in the shape of its new route. Its
routed wire was 85.6 um before the ECO and 84.5 um after it, on the same
layers (M2 29.5 / 29.8 um, M3 46.8 / 46.0 um, M4 9.1 / 8.5 um, read from the
databases' wires), and its driver and the net into the driver were the same.
The databases before the ECO (``5_route_swapped.odb``) and after it
(``5_route.odb``) were then extracted and timed at the slow corner in a
session of their own with the flow's extraction rules and the mode SDC
(``runs/release-004-probe.tcl``); the Elmore delays come from the written
SPEF (``runs/release-004-elmore.py``)::

                                      before the ECO   after it
    place49264/A slew (ps)            170.7            170.9
    place49264/Y slew (ps)            151.1            112.6 (SLVT)
    _112139_/A slew (ps)              280.0            373.4
    _115363_/A2 slew (ps)             269.3            362.4
    net capacitance (fF)              43.0 to 64.3     40.7 to 60.4
    net resistance, all segments      6,398 ohm        6,138 ohm
    Elmore delay of the wire to its
    farthest loads (wire caps only)   17.5 ps          26.0 ps

The driver got faster and its load lighter, but the route that the ECO laid
for the net after it took six loads away reaches the far loads through a
longer series path: with about the same wire, the Elmore delay to them grew by
half. The cell ECO's plan judges the slew on the tree that it is about to
replace, and nothing after its route repairs a net that the new tree puts over
the limit. What would fix it at its cause is a fanout bound
in the repair before routing, so that no buffer drives 68 loads over 30 um,
and, in the ECO, either keeping the routed tree of a net when loads leave it
or a second plan and route for a net over the limit after the swaps. None of
these is in the flow yet.

Figures of the README's table
-----------------------------

From this run's reports (``build/signoff/tau_tile``, ``build/signoff/tau_top``,
the step logs in ``build/release``). top-033 and tile-019 are the signed-off
layouts of record.

=============================================  =============================  =============================
item                                           this run                       tile-019 / top-033
=============================================  =============================  =============================
request and record rate, first fetch (bench)   100%, 100%, 26 cycles          100%, 100%, 26
throughput on the final netlists               100%, 100%, 26 cycles          100%, 100%, 26
coverage, lines and branches                   100%, 100% (both levels)       100%, 100%
mutants caught, all / control                  96.7% / 95% (both levels)      96.7% / 95%
tile sign-off                                  PASS, 26 (28 with --release)   PASS, 27
tile setup, SS / TT / FF (ps)                  +11.1 / +113.0 / +165.0        +10.5 / +111.8 / +163.9
tile hold, SS / TT / FF (ps)                   +10.1 / +8.8 / +2.5            +11.0 / +9.5 / +2.4
tile cells, cell area, utilization             46,773, 6,706.4 um2, 56.9%     46,790, 6,707.5 um2, 56.6%
tile IR drop VDD / VSS, power                  0.33% / 0.35%, 15.09 mW        0.33% / 0.35%, 15.09 mW
tile SLVT share, hold buffers                  19.2%, 6.37%                   19.2%, 6.38%
block sign-off                                 FAIL (electrical)              PASS, 29
block setup, SS / TT / FF (ps)                 +7.8 / +114.8 / +169.6         +11.5 / +149.7 / +217.0
block hold, SS / TT / FF (ps)                  +22.0 / +12.4 / +6.9           +21.6 / +12.8 / +5.9
block slew, capacitance                        28 pins over 320 ps at SS      met
                                               (worst 356.6 ps); cap. met
block clock slew at TT, port skew at SS        49.9 ps, 44.0 ps               50.1 ps, 45.2 ps
block routing markers, DRC, LVS                0, clean (343 windows), pass   0, clean (343 windows), pass
block cells, cell area, utilization            102,862, 16,767.9 um2, 72.6%   102,994, 16,780.6 um2, 72.6%
block IR drop VDD / VSS, power                 0.98% / 1.07%, 281.0 mW        0.98% / 1.08%, 281.2 mW
global route overflow, setup at the gate       0, 0.0 ps                      0, +0.8 ps (top-031)
flat insertion, slow / fast (make checks)      593.4 / 413.5 ps               594.4 / 408.8 ps
flat skew, slow / fast                         86.3 / 92.3 ps                 95.8 / 90.1 ps
flat setup, slow / fast                        +11.1 / +160.0 ps              +11.5 / +206.8 ps
flat hold, slow / fast                         +12.5 / +6.9 ps                +13.2 / +5.9 ps
top hold buffers, SLVT share                   4.48%, 7.1%                    4.49%, 7.2%
=============================================  =============================  =============================

The block's outline and die area are those of top-033 (586.27 x 284.85 um,
167,000 um2), and the tile's (136.08 x 90.72 um, 12,345 um2).

Own checks
----------

``make checks`` (step release-checks) passed all 9 steps: the four-state
runs of both levels, the scan chains of tile (4 chains, 6,557 flops) and top
(17 chains, 75,069 flops), cell shares of both levels, the flat clock and
timing over both levels at both corners (figures above), the top's floorplan
(channels 9.99 and 9.98 um, 1,400 crossing pins straight across, none on the
reserved M7 tracks), the band cuts and the clock-gate spans. ``make
checks-bad`` (step release-checks-bad) saw each check fail on its broken
input. ``make throughput`` (step release-throughput) printed request rate
100%, record rate 100% and first fetch 26 cycles.

``make handoff`` was run afterwards in the same clone (12:05 to 12:18, beside
the top's sign-off) and wrote and read back the views of both levels::

    tau_tile  setup, slow: read-back 11.1, flow 10.3, difference +0.8
              hold, fast: read-back 2.5, flow 2.5, difference +0.0
    tau_top   setup, slow: read-back 5.9, flow 7.3, difference -1.4
              hold, fast: read-back 6.9, flow 6.9, difference +0.0

The differences in setup at the slow corner against the flow's final report
were not traced; the read-back's own check passed on both levels.

What varies from one rebuild to the next
----------------------------------------

The tile's stages of this run were written out as DEF and compared with those
of tile-019 (same stage hashes): synthesis gave the same netlist byte for
byte and placement the same DEF; the clock tree stage connected the pins of
``delaynet_3_clk`` in another order (the same net that tile-019's repeat
showed), and global route differed in pin order or guides on 10 nets, with
the same cells in the same places. This is the third build of the tile
stages from an empty folder with the same stage hashes (tile-018, tile-019,
this run), and each signed off, with hold at FF of +2.8, +2.4 and +2.5 ps.

The top's synthesis, floorplan and the first two placement steps equal
top-031's (the placement of top-033) byte for byte, and its global placement
the same DEF. The placement's repair (``3_4_place_resized``) gave the same
cells in the same places, with the pins of 118 nets connected in another
order. That step was then repeated six times from this run's global
placement at the same thread count: twice as it stands, twice under a fixed
address layout (``setarch -R``), once in a folder of top-031's path, and once
with top-031's tile timing views (which differ from this run's in the area
line only). All six gave this run's result, and none top-031's. So what made
top-031's placement differ was not found; the folder, the address layout and
the tile's views were not it in these repeats.

Not done in this run
--------------------

- The top was not run with ``--release``: its plain run already fails.
- ``runs/signoff.csv`` in the repository keeps the figures of tile-019 and
  top-033, the signed-off layouts; this run's ``--record`` wrote the clone's
  copy only.
- No DRC window beyond the 343 that the deck draws was run.

The top's layout is ``runs/release-004-routed.png``, drawn by ``make
top-picture`` in this run.
