Top 031: setup repair after the second slew pass, and the tile's cell ECO on the routed top
==========================================================================================

Changes
-------

Commit f74e3ef:

* The global-route stage repairs setup once more after its second slew and
  long-wire pass, which in top-030 had left the stage at -15.3 ps.
* The top's ECO stage runs the tile's whole ECO instead of threshold swaps
  alone: swaps on extracted wires, a plan of delay cells for hold and buffers
  for wide nets, its own incremental route, and swaps again on the routed
  result. The route keeps the reserved M7 tracks blocked, as the route stage
  does (``flow/top/eco_route.tcl`` wraps the tile's script). The make recipe
  is shared by both levels (``mk/eco.mk``). The top's settings are in
  ``flow/top/eco.mk``: hold target 8 ps and setup floor 10 ps as in the tile,
  no clock-pin buffers.

Commit 2879844: band registers whose worst hold path starts at a tile output
get delay cells up to 40 ps (``flow/top/eco_route_plan.tcl``), since the flat
check read them about 29 ps worse than the top's timing through the tile's
view (top-030). Before the run, the plan was tried once on top-030's routed
database: 36 slew buffers, 377 delay cells at register inputs and 239 at band
registers fed from tiles.

Run
---

In a clean clone, from top-030's clock tree database (the same synthesis,
floorplan, placement and tree, copied), with the tile of tile-019: the route
stage from 23:30 to 00:40 and the ECO from 00:40 to 01:24, both on 12
threads, beside the end of top-030's sign-off and a CI run. The route stage's
inputs are those of f74e3ef and the ECO's those of 2879844.

Global route
~~~~~~~~~~~~

The stage took the same path as top-030 up to the second slew pass. The new
setup pass found 16 endpoints and took the worst from -15.3 to -8.0 ps; the
stage ended at::

    Gate to the detailed route: overflow 0, setup WNS 0.8 ps against -47.2 ps

(the report just before it reads ``wns max 0.0`` and hold +7.8 ps).

Detailed route
~~~~~~~~~~~~~~

No violation after the eighth iteration, in 32 minutes::

    violations after each iteration: 46814, 9515, 7819, 410, 31, 5, 5, 0

ECO
~~~

=================================================  ==============================
step                                               result
=================================================  ==============================
first look on extracted wires                      setup -86.3 ps, hold -18.7 ps
threshold swaps                                    2 slew drivers, 1,245 cells on
                                                   setup paths, 124 on hold paths
after the swaps, in the plan's session             setup -15.6 ps, hold -12.9 ps
plan: buffers on wide nets                         38 (on 37 nets)
plan: delay cells at register inputs under 8 ps    357 of 357
plan: delay cells at band registers fed from       244 of 244
tiles, under 40 ps
ECO route, attempt 1                               DRT-1231 on
                                                   ``fetch_lane[3].forward.registered.stage_data[0][27]$_DFF_P_/SE``
ECO route, attempt 2 (that instance's nets         0 violations after 5 passes,
unrouted too)                                      9.7 minutes
swaps again                                        73 cells on setup paths
=================================================  ==============================

This is the first real stop that the retry of the ECO route has met; it
worked as intended::

    [INFO FLW-0982] 639 cells inserted.
    [INFO FLW-0987] 330 instances abut the 639 new cells; their 940 signal pins' nets are routed again.
    [INFO FLW-0989] 1 pins without access point in an earlier attempt: their instances' nets are routed again.

The swap session's own figure after its last swaps, -723.5 ps, again does not
match the final report on the same database, as in top-030; it was not
traced.

The final report (``6_report.log``) reads setup -17.8 ps (TNS -535.2 ps)
and hold +6.5 ps.

Sign-off
--------

``signoff run signoff/tau_top.toml -j 10 --record`` in the checkout (commit
412e515, whose top stage inputs equal 2879844's), with ``build/top``
pointing at this run's build folder:

===================  =====================================  =====================================
check                top-030                                top-031
===================  =====================================  =====================================
setup, SS            -20.0 ps, 72 endpoints                 -12.6 ps, 42 endpoints (185 ps in all)
setup, TT / FF       +141.9 / +210.3 ps                     met / met
hold, SS / TT / FF   -10.4 / -6.6 / -7.4 ps                 met at all three
electrical           10 slew pins at SS, 14 at FF           passes
clocks               port skew 50.7 ps (33 registers)       port skew 51.1 ps (39 registers)
routing              1 marker (M4 corner spacing)           passes
equiv, rtl           fail on the tiles' scan_in pins        pass (configuration of e386e69)
drc                  passes (343 windows)                   passes (343 of 1,711 windows)
lvs, ir, power       pass                                   pass; IR 0.98% VDD, 1.08% VSS; 280.7 mW
levels               fails in the clone (no tile run)       passes
===================  =====================================  =====================================

The run's verdict line::

    SIGNOFF FAIL tau_top (not signed off): 25 passed; failed: routing, electrical; open: slack, clocks

``routing`` and ``electrical`` failed only on their pending rows from
top-030, which found nothing left to fail; the rows are removed with this
record, which leaves ``slack`` and ``clocks`` open. Sign-off was not run again
with the shortened list. The power now counts each
tile with its own sign-off run (tile-019), 15.09 mW each, since the levels
check found that run in the checkout's build folder; top-030's 159.9 mW did
not.

The setup misses left are input paths into port registers whose clock comes
early: ``rec_ready[1]`` into ``record_column[1].edge_buffer.data[101]``
(-17.8 ps in the flow's report, the capture clock at 470.7 ps against the
ports' reference of 554.5 ps) and ``req_valid`` into
``feeder.free_slots[3][3]`` (-17.0 ps, capture at 454.2 ps). The crossbar's
grant loop no longer leads the list. The same early port registers give the
port skew at SS, the worst again ``feeder.r1_coord[22]`` at 463.1 ps against
the mean 514.1 ps. Both need the port registers' clock moved towards the
mean, at the tree or by a clock ECO; neither has been made.

Own checks, throughput and hand-off
-----------------------------------

``make checks``: 8 of 9 steps passed; ``checks-clock`` failed on skew
alone::

    PASS insertion delay slow: latest 594.1 ps over 74749 registers, 52456 of them in 8 block instances (latest 583.7 ps), limit 595 ps
    FAIL clock skew slow: 134.5 ps from 459.6 to 594.1 ps, limit 100 ps
    PASS setup slow: WNS +4.4 ps, TNS 0.0 ps
    PASS hold slow: WNS +13.4 ps, TNS 0.0 ps
    FAIL clock skew fast: 105.0 ps from 303.8 to 408.8 ps, limit 100 ps
    PASS setup fast: WNS +189.6 ps, TNS 0.0 ps
    PASS hold fast: WNS +6.5 ps, TNS 0.0 ps

Flat hold went from -39.4 to +13.4 ps at slow and from -23.2 to +6.5 ps at
fast. The top's hold buffers take 4.57% of its cell area (limit 10%) and its
SLVT share is 7.2%. ``make throughput`` on the final netlists: request 100%,
record 100%, first fetch 26 cycles. ``make handoff`` wrote and read back the
views of both levels; the block's read-back reads setup -12.4 ps at slow
against -17.8 ps in the flow's final report, and hold +6.5 ps at fast in
both.

The layout is ``runs/top-031-routed.png``, drawn by ``make top-picture``.
