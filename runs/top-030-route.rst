Top 030: the global-route gate, then the first detailed route of the revised top
================================================================================

Change
------

Commit 5b0cf39 changes the top's global-route stage in three ways:

* The first global route may take up to 15 extra congestion iterations
  (5 before). The router stops at the first iteration without overflow.
* After the setup and hold repair, ``repair_design`` runs once more for
  slew, capacitance and long wires, with its own incremental route. top-029
  ended the stage with pins over the 320 ps slew limit (worst 350.7 ps),
  because the timing repair and its incremental route came after the first
  slew pass.
* The stage ends with a gate: the final incremental route's congestion table
  must show an overflow total of zero, and setup at the slow corner must be
  within 5% of the period (-47.2 ps). Otherwise it stops with FLW-0940, after
  writing its database, and the detailed route does not start. The
  incremental route writes no congestion report file (seen on the tile: with
  an overflow of 186,356 the file was not written), so the gate reads the
  route's own log, kept with ``utl::teeStringBegin``. It stops with FLW-0941
  when that log holds no congestion table.

The gate was run once on a good and once on a bad input, on the tile's
clock tree database: with the stock layer adjustments it read overflow 0
and passed; with every layer's adjustment at 0.85 it read::

    Gate to the detailed route: overflow 186356, setup WNS -141.1 ps against -47.2 ps
    FLW-0940 global route leaves overflow 186356 or setup below 5% of the period; the detailed route does not start

Run
---

The build folder was empty (new machine). In a clean clone of commit
5b0cf39, with the tile of tile-019: ``make top-place`` (5 threads, from
21:03 to 21:19), ``make top-cts`` (21:19 to 21:46, after the tile's views),
then ``make top-route`` (12 threads) from 21:46.

The clock tree's database is the same as top-029's to the figure: after the
tree setup -2.9 ps, hold +7.6 ps, 6,609 hold buffers (4.12% of the top's
cell area), register arrival over band and tiles 495.3 to 550.1 ps. The
placement's gate check (``make top-gate-check``) passed on all 117 gates.

Global-route stage
------------------

The first route reached zero overflow after 11 of the 15 extra iterations
(7 min 10 s of routing)::

    Total          9946131       2492925           25.06%             0 /  0 /  0

Per layer, the demand is 31.3% of M2's resources, 25.8% of M3's, 35.8% of
M4's, 13.8% of M5's, 33.8% of M6's and 1.3% of M7's.

=============================================  ======================  ======================
figure                                         top-029 (flow GRT)      top-030
=============================================  ======================  ======================
overflow after the first route                 41 (5 iterations)       0 (11 iterations)
setup WNS / TNS before repair (ps)             -95.0 / -9,839          -65.4 / -3,926
hold WNS before repair (ps)                    -17.7                   -17.7
slew and long-wire buffers, first pass         1,081                   1,143
setup endpoints repaired                       252                     198
slew and long-wire buffers, second pass        none                    281 (4 slew, 275 long wires)
overflow at the end of the stage              not measured            0
setup WNS / TNS at the end (ps)                -2.4 / -2.4             -15.3 / -112.6
hold WNS at the end (ps)                       +5.8                    +7.8
slew and capacitance violators at the end     over 30 pins            none
stage time                                     30 min                  36 min
=============================================  ======================  ======================

top-029's figures before repair come from its probe, which routed with 5
iterations; top-030's from the stage itself.

The second pass put buffers on 275 wires longer than 80 um, some of them on
the grant loop, and the worst path at the end of the stage runs from
``crossbar.queue[4].lane_queue.offer_port[0]`` through four of the long-wire
buffers into ``fetch_edge[3].buffer.data[4]`` (-15.3 ps). No setup repair runs
after the second pass. The gate read::

    Gate to the detailed route: overflow 0, setup WNS -15.3 ps against -47.2 ps

Detailed route
--------------

The gate passed, so the stage went on to the detailed route (12 threads,
12 iterations at most). It ended with no violation after its eighth
iteration, in 27 minutes::

    violations after each iteration: 47096, 9427, 7810, 379, 25, 6, 2, 2, 0

The whole route stage, global route and repair included, took 65 minutes
(21:46 to 22:51). top-010, on the first floorplan, took 191 minutes for the
detailed route alone.

ECO and final database
----------------------

The top's ECO stage of commit 5b0cf39 swaps threshold flavors only. On its
own extraction it read setup -89.1 ps and hold -17.7 ps before the swaps; it
swapped 5 slew drivers, 1,242 cells on setup paths and 110 on hold paths.
The final report (``6_report.log``) then read::

    wns max -20.0
    tns max -669.1
    worst slack max -20.0
    worst slack min -10.4

The session's own figure after its swaps, -1,177.9 ps, does not match the
final report on the same swaps and was not traced.

The worst setup path is again the crossbar's grant loop,
``crossbar.queue[0].lane_queue.offer_valid`` into
``fetch_edge[0].buffer.data[37]`` (-20.0 ps), and the next ones come from
``rec_ready[1]`` into ``record_column[1].edge_buffer`` (-19.0 ps), whose path
carries a hold buffer of 65 ps and whose registers see their clock at
469.1 ps against the port's 554.5 ps.

Sign-off
--------

``signoff run signoff/tau_top.toml -j 12 --record`` ran in the clone on
this layout (23:02 to 23:48), beside the own checks and the hand-off::

    SIGNOFF FAIL tau_top (not signed off): 20 passed; failed: equiv, rtl, lvs, levels; open: routing, slack, clocks, electrical

===================  ==========================================================================
check                result on top-030
===================  ==========================================================================
slack                setup -20.0 ps at SS (72 of 49,303 endpoints, 361 ps in all), +141.9 ps
                     at TT, +210.3 ps at FF; hold -10.4 / -6.6 / -7.4 ps at SS / TT / FF
                     (17 / 13 / 24 endpoints), all band registers of ``fetch_lane[2]``
                     fed from ``u_tile_lower_2``'s ``fetch_data`` pins
electrical           slew over 320 ps on 10 pins at SS and TT, 14 at FF (worst 346 ps at FF,
                     ``place47188/A``); capacitance passes
clocks               clock slew 50.0 ps at TT (limit 60, passes); port skew 50.7 ps at SS
                     against 47.2 ps (33 of 2,494 port registers, the worst
                     ``feeder.r1_coord[22]`` at 463.1 ps against the mean 513.8 ps); 38.2 and
                     31.3 ps at TT and FF
routing              one marker, a corner spacing on M4 between VDD and the pin of
                     ``rec_data[363]`` at (584.834, 51.057) um
drc                  passes: no judged marker in 343 of 1,711 windows
lvs                  passes; it fails only on its pending row, now removed
equiv, rtl           fail on the 16 ``scan_in`` pins of the lower tiles, which the scan
                     stitch drives from a band flop where the RTL connects the port (below)
levels               fails in the clone only, whose build folder holds no sign-off run of
                     the tile; the tile's run of tile-019 is in the checkout's build folder
ir, power            0.99% VDD, 1.09% VSS (limit 1.5%); 159.9 mW on the workload at TT
size, goals          72,889 cells (limit 123,000); die 586.27 x 284.85 um (167,000 um2,
                     goal 168,000); utilisation 72.6%
===================  ==========================================================================

Against the last full sign-off of a routed top (release-003 on top-012):
setup -309 to -20.0 ps, hold at FF -49 to -7.4 ps, slew pins 324 to 10 at
SS, clock slew 341.4 to 50.0 ps, port skew 62.8 to 50.7 ps, routing markers
66 to 1, LVS shorts 10 to 0.

Scan pins of the lower tiles in the comparison
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Since top-024 the stitch puts a band flop between each core chain's
``scan_in`` port and the lower tile's ``scan_in`` pin, so that functional
mode times the pin from a register. In functional mode the pin then sees
that flop's output, where the RTL connects the port, and both comparisons
flag the 16 pins. The tile's RTL reads ``scan_in`` nowhere, and the tile's
own sign-off finds its final netlist equal to that RTL at ``scan_en = 0``.
``signoff/tau_top.toml`` now holds the pins at 0 in the comparison, as it
holds ``scan_en``. ``signoff run signoff/tau_top.toml --only equiv,rtl -j 4``
with that entry, on this layout::

    PASS  equiv        6 of 6 items passed, 42 s
            note: compared only with scan_en = 0, u_tile_lower_*/scan_in* = 0
    PASS  rtl          6 of 6 items passed, 113 s

Listing the pins under the entry's ``ports`` instead was refused by the
tool (``u_tile_lower_*/scan_in* matches no port of the final netlist``).

Own checks and hand-off
-----------------------

``make checks`` on this layout: 8 of 9 steps passed (four-state runs, both
scan shifts, cell checks of both levels, floorplan, band cuts, gate check);
``checks-clock`` failed::

    PASS insertion delay slow: latest 592.6 ps over 74749 registers, 52456 of them in 8 block instances (latest 582.2 ps), limit 595 ps
    FAIL clock skew slow: 132.7 ps from 459.8 to 592.6 ps, limit 100 ps
    FAIL setup slow: WNS -20.0 ps, TNS -125.7 ps
    FAIL hold slow: WNS -39.4 ps, TNS -1559.1 ps
    FAIL clock skew fast: 103.9 ps from 304.0 to 407.9 ps, limit 100 ps
    PASS setup fast: WNS +208.9 ps, TNS 0.0 ps
    FAIL hold fast: WNS -23.2 ps, TNS -923.4 ps

The check now also writes the earliest and latest register clock pins and
the worst endpoints to its log. The earliest are in ``u_tile_upper_0``
(459.8 ps), the latest in the feeder and the lane queues (592.6 ps), and the
worst hold endpoints are the same ``fetch_lane[2]`` registers that sign-off
reads at -10.4 ps through the tile's Liberty view, here at -39.4 ps
(``stage_data[0][25]``) and -37.8 ps (``stage_data[0][5]``, -10.4 ps in
sign-off). The check reads the final SPEF of each level for both corners; run
by hand on the hand-off's slow SPEF of each level, it gave the same slow
figures.

Where the flat skew comes from
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

An OpenROAD session on this layout's database and final SPEF listed the
clock arrival at the slow corner by group (``arrival_max_rise`` at register
clock pins and at the tiles' ``clk`` pins):

=======================  =========  ======================================
group                    registers  arrival (ps), min / mean / max
=======================  =========  ======================================
crossbar                 8,990      521.4 / 557.5 / 592.5
record columns           7,296      481.3 / 544.4 / 591.8
feeder                   3,938      496.1 / 540.7 / 592.6
fetch edge buffers       1,584      544.0 / 549.9 / 555.9
fetch lanes              424        521.2 / 565.2 / 592.3
=======================  =========  ======================================

The tiles' ``clk`` pins arrive from 272.0 ps (``u_tile_upper_0``) to
351.6 ps (``u_tile_lower_3``): 307.1, 313.4, 307.8 and 351.6 ps for the lower
tiles of columns 0 to 3, and 272.0, 281.4, 340.1 and 315.4 ps for the upper
ones. The clock tree stage balanced each tile's feed chain against the band
on placement estimates, which put all eight tiles at 516.9 to 528.2 ps with
the tile's insertion delay added. On the routed wires the feeds spread over
80 ps, and the band's own registers over 111 ps. The feeds that reach the
upper tiles run up the channels between the tile columns. A balance of the
feed chains and the band's column branches on routed wires is the next step;
it has not been made.

``make checks-bad`` passed. ``make throughput`` on the final netlists of this
top and tile-019::

    PASS request_rate_pct: 100%, at least 100%
    PASS record_rate_pct: 100%, at least 100%
    PASS first_fetch_cycles: 26 cycles, at most 28 cycles

``make handoff`` wrote and read back the views of both levels; the block's
read-back matched the final report (setup -20.0 ps at slow, hold -7.4 ps at
fast) and found the tile placed 8 times in the block's GDS, each of its 208
cells equal to the tile's own GDS.

The layout is ``runs/top-030-routed.png``, drawn by ``make top-picture``.
