Top 032 and 033: a clock ECO on the routed top, setup sizing, and port budgets on extracted wires
==================================================================================================

Cause
-----

The top's tree is balanced at the clock-tree stage on estimated wires
(*Clock tree of tau_top*). On the routed top of top-031 the flow's extracted
wires put the tiles' clock pins from 271.8 ps (``u_tile_upper_0``) to
353.1 ps (``u_tile_lower_3``) at the slow corner. With the tile's own tree
(187.8 to 230.6 ps from its pin, in the flat check) the earliest tile
register came at 459.6 ps and the latest band register at 594.3 ps, which is
the flat skew of 134.5 ps. The band's own registers spread from 480.9 ps
(``record_column[0].fifo``) to 594.3 ps, and 201 of the 2,495 registers on
port paths lay outside the sign-off's window round the mean, the worst the
feeder's request registers (``feeder.r1_coord``, 496.6 ps against a mean of
550.3 ps).

Sign-off's clock arrivals on top-031 are the flow's times 0.9575 less
12.6 ps (a least-squares fit over its 22,293 register sinks, residual within
1.8 ps), and its port window is 47.15 ps round the mean of all registers on
``clk``; in the flow's arrivals that is 49.2 ps.

The setup misses of top-031 (-12.6 ps at SS) are input paths from
``rec_ready[1]`` and ``req_valid`` through a 65 ps hold buffer at the port and
weak drivers of wide nets (a BUFx3 with 36 loads, 152 ps of slew into an
AND3x1 of 104 ps). The ECO's threshold swaps cannot mend them.

Changes
-------

Commit 0ce9425 (the ECO stage of the top; synthesis to detailed routing are
those of top-031):

* ``flow/top/eco_clock_plan.tcl``: a clock ECO ahead of the cell ECO. Early
  leaf nets get BUFx6f stages in front of their buffer, early sinks on mixed
  leaves get stages of their own, and early tiles get stages in front of their
  clock pin, within the setup floor of what they launch, the port window and a
  ceiling of 589 ps. The rules and settings are in *Clock tree of tau_top*,
  section "Clock ECO after routing", and ``flow/top/eco.mk``.
* ``flow/top/eco_route_plan.tcl``: after the hold cells, the resizer sizes
  cells up on the paths under the setup floor (``repair_timing -sequence
  sizeup``), and the route session swaps them and routes their nets again.
* ``flow/top/eco_sdc.tcl``: the mode SDC's port-budget reference (the
  register nearest the mean clock arrival) is chosen on extracted wires before
  the clock ECO, after it, and on the final wires into ``5_route.sdc``. The
  ECO's sessions had chosen it before their extraction, and the final report
  used the route stage's choice.

Top-032: first build, in a clone, before the commit
---------------------------------------------------

From top-031's routed database, in a clone with the working tree of the
time: the clock plan with split groups only (no whole-leaf stages, no ceiling,
no split margin) and the mode SDC read before extraction, as before. The cell
ECO's plan script, with the sizing, was put in while the stage ran, before its
plan step, so the stage's recorded hash is not that of its inputs. Its ECO
stage took 66 minutes; its final stages were run by hand.

=========================================  ===================================
check                                      top-032
=========================================  ===================================
flat insertion, slow                       596.8 ps (limit 595): two crossbar
                                           registers moved for setup from
                                           594 ps by a stage counted at 20 ps
flat skew, slow                            103.0 ps, earliest 493.8 ps
flat setup / hold, slow                    -12.7 / +13.2 ps
sign-off setup, SS (``--only timing``)     -14.9 ps, 62 endpoints, the worst
                                           ``rec_ready[1]`` into
                                           ``record_column[1].edge_buffer``
sign-off port skew, SS                     48.7 ps, 14 registers over
=========================================  ===================================

Three causes, each answered in the commit: the registers that stayed on a
leaf whose other sinks moved came up to 10.5 ps earlier
(``feeder.r2_coord[224]`` from 504.3 to 493.8 ps, alone on its leaf net after
the other 19 sinks moved); the stage delays counted in the plan let a register pass the
latest arrival; and the last ECO session read setup +0.2 ps where the final
wires, with the reference chosen as sign-off chooses it, read -13.8 ps, so the
sizing did not see the input paths. The final report of this build read
-39.7 ps because ``5_route.sdc`` still named the route stage's reference
register, which the clock ECO had moved from 549.3 to 576.4 ps.

Top-033: the commit
-------------------

In a clean clone of 0ce9425 with top-031's databases up to detailed routing
(their stage hashes equal the commit's), ``make top-eco top-final``, then
``make checks-clock``, ``make top-gds`` and ``make top-picture``, from 04:20
to 05:50 on 12 threads. The ECO stage took 71 minutes:

=====================================  ==========================================  =======
step                                   result                                      minutes
=====================================  ==========================================  =======
port-budget reference, routed          ``fetch_edge[0].buffer.entry[1][58]``       3
                                       at 549.4 ps
clock plan                             2,870 registers wish a later clock; 57      4
                                       leaf nets move whole, 79 groups of sinks
                                       apart, 6 tiles (``upper_0`` and
                                       ``upper_1`` 3 stages, 4 others 1); none
                                       stays for want of allowance; 177 BUFx6f
clock route                            clean at the first attempt                  14
port-budget reference, clocked         ``crossbar.queue[3].lane_queue.offer_slot   3
                                       [4]`` at 550.2 ps
swaps on extracted wires               setup -87.0 ps, hold -12.3 ps before;       7
                                       2 slew drivers, 1,259 cells on setup
                                       paths, 62 on hold paths
plan                                   38 buffers on wide nets, 252 delay cells    4
                                       at register inputs, 159 at band registers
                                       fed from tiles, 18 cells sized up; setup
                                       -15.5 to +4.4 ps in the plan's session
ECO route                              attempt 1 stopped with DRT-1231 on          28
                                       ``fetch_lane[3]...stage_data[0][27]/SE``
                                       (as in top-031); attempt 2 clean
swaps again                            66 cells on setup paths                     5
port-budget reference, final           ``fetch_edge[6].buffer.entry[0][41]``       3
                                       at 551.1 ps; setup +11.5, hold +5.9 ps
=====================================  ==========================================  =======

The final report (``6_report.log``) reads setup +11.5 ps and hold +5.9 ps.
The tiles' clock pins now arrive from 324.1 to 353.1 ps at the slow corner
(an own ``sta`` read of the final netlist and SPEF).

``make checks-clock`` on top-033 with tile-019::

    PASS insertion delay slow: latest 594.4 ps over 74749 registers, 52456 of them in 8 block instances (latest 583.7 ps), limit 595 ps
    PASS clock skew slow: 95.8 ps from 498.7 to 594.4 ps, limit 100 ps
    PASS setup slow: WNS +11.5 ps, TNS 0.0 ps
    PASS hold slow: WNS +13.2 ps, TNS 0.0 ps
    PASS insertion delay fast: latest 408.8 ps over 74749 registers, 52456 of them in 8 block instances (latest 408.8 ps), limit 595 ps
    PASS clock skew fast: 90.1 ps from 318.7 to 408.8 ps, limit 100 ps
    PASS setup fast: WNS +206.8 ps, TNS 0.0 ps
    PASS hold fast: WNS +5.9 ps, TNS 0.0 ps

The insertion delay keeps 0.6 ps of its limit at the slow corner. The latest
registers (594.4 ps) are band registers that the clock ECO did not move.

Before and after
----------------

==================================  ==================  ==================
class                               top-031             top-033
==================================  ==================  ==================
setup, SS (sign-off)                -12.6 ps            +11.5 ps
port skew, SS (sign-off)            51.1 ps             45.2 ps
flat clock skew, slow / fast        134.5 / 105.0 ps    95.8 / 90.1 ps
flat insertion, slow                594.1 ps            594.4 ps
flat setup / hold, slow             +4.4 / +13.4 ps     +11.5 / +13.2 ps
flat setup / hold, fast             +189.6 / +6.5 ps    +206.8 / +5.9 ps
tiles' clock pins, slow             271.8 to 353.1 ps   324.1 to 353.1 ps
==================================  ==================  ==================

Sign-off
--------

``signoff run signoff/tau_top.toml -j 10 --record`` in the checkout (commit
0ce9425 with the pending list emptied), with ``build/top`` pointing at this
run's build folder and ``build/signoff/tau_tile`` holding tile-019's run,
from 06:03 to 07:05::

    SIGNOFF PASS tau_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

===================  ======================================  ======================================
check                top-031                                 top-033
===================  ======================================  ======================================
setup, SS / TT / FF  -12.6 ps (42 endpoints) / met / met     +11.5 / +149.7 / +217.0 ps
hold, SS / TT / FF   met at all three                        +21.6 / +12.8 / +5.9 ps
clocks               port skew 51.1 ps, 39 registers over    port skew 45.2 ps (limit 47.15),
                                                             0 over; clock slew 50.1 ps at TT
electrical, routing  pass                                    pass; 0 router violations
drc, lvs             pass                                    pass (343 windows, 258 rules); pass
ir, power            0.98% / 1.08%, 280.7 mW                 0.98% VDD / 1.08% VSS, 281.2 mW
cells, area          103,007, 16,767 um2, 72.6%              102,994, 16,781 um2, 72.6%
===================  ======================================  ======================================

A run of the timing group alone (``--only timing``) with the old pending
rows still in place, before the whole run, read the same slack and clocks
and failed both only on those rows, which found nothing left to fail; the rows
were then removed.

The worst port register is ``feeder.r1_coord[119]`` at 470.5 ps against the
mean 515.8 ps, 1.9 ps inside the window. The own ``sta`` read of the flow's
arrivals with the fit above had put it at 45.4 ps.

Own checks, throughput and hand-off
-----------------------------------

On top-033 with tile-019, in the checkout: ``make checks`` passed all 9
steps (the flat check as above; the top's hold buffers 4.49% of its cell area,
limit 10%; its SLVT share 7.2%); ``make throughput`` on the final netlists:
request 100%, record 100%, first fetch 26 cycles; ``make handoff`` wrote and
read back the views of both levels, the block's setup reading +11.5 ps at
slow in both the read-back and the flow's final report, and its hold +5.9 ps
at fast in both.

Known weaknesses
----------------

* The clock plan counts a stage as 20 ps for the first and 16.5 ps for each
  further one; the new nets carry no parasitics in its session, so the
  figures that it logs after its insertions read early by the wires that they
  leave out. The flat check is the judge.
* The flat insertion delay is 0.6 ps under its limit; no register was moved
  past 589 ps, and the latest registers were not moved.
* The ECO route stops at its first attempt with DRT-1231 on the same pin of
  ``fetch_lane[3]`` in every build since top-031, and the retry costs a
  second route (15 minutes); the cause is that of top-018.
* The swap session's own figure after its swaps (-1,216.0 ps in the first
  pass, -1,323.7 ps in the second) matches no later report on the same
  database; it was not traced.
* ``duplicates`` lists the load-and-extract block that the new scripts share
  with the tile's ECO scripts. It was left as it is, since the tile's scripts
  are inputs of the signed-off tile's ECO stage.

The layout is ``runs/top-033-routed.png``, drawn by ``make top-picture``.
