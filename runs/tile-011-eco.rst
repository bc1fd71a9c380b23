tile-011: a cell ECO on the routed tile, stopped in detailed routing
====================================================================

tile-010 left two misses that need new cells and so new wires: hold at the
fast corner on the scan wires that pass straight through the tile
(``up_scan_out[0]`` to ``ft_scan_out[0]`` by 4.8 ps, ``ft_scan_in[3]`` to
``up_scan_in[3]`` by 2.3 ps) and the slew of one register's clock pin
(``receiver.write_pointer[0]``, 64.7 ps at TT against 60 ps). This run tried
both as a scripted stage on the routed database of tile-010. The scripts of
this run are kept as ``runs/tile-011-eco.diff`` against ``d12702d``. Run
tile-012 took them into the flow, with the tree's non-default rules taken
off for the ECO route.

The stage
---------

The ECO stage became five sessions, each on eight threads:

#. ``eco.tcl`` and ``eco_apply.tcl``, the threshold swaps of tile-010, now on
   ``5_route_routed.odb`` into ``5_route_swapped.odb``. The passes now keep
   timing pins rather than names, leave clock-network cells alone, and gain a
   hold pass (one flavor slower, undone when setup at the cell's output falls
   below zero or below what it was). They made the same swaps as in
   tile-010::

      [INFO FLW-0962] 17 buffers on output port paths swapped to RVT.
      [INFO FLW-0963] 111 cells on setup paths swapped one flavor faster.
      [INFO FLW-0964] 0 cells on hold paths swapped one flavor slower.
      worst slack max 0.1
      worst slack min -4.8

#. ``eco_route_plan.tcl`` times the swapped tile on extracted wires and
   writes the insertions. At each output port under 3 ps of fast-corner hold
   it tries a BUFx2, HB1xp67, HB2xp67 and HB3xp67 (RVT) in front of the
   port's driver and keeps the first that reaches 3 ps while setup keeps
   10 ps, or else the last that keeps setup. Each clock pin over 50 ps of
   slew at the slow corner gets a BUFx4 (SLVT) of its own. The one pin found
   read 70.5 ps; the next highest of the 6,591 clock pins read 37.0 ps.
#. ``eco_route.tcl`` removes the filler cells, inserts the cells, legalizes
   them with every other cell locked (largest move 0.7 um), destroys the
   wires of the 28 touched nets, runs an incremental global route and then
   ``detailed_route`` with the route stage's settings.
#. The swaps again on the new routing, then the final stages.

The plan (``5_6_eco_plan.log``)::

   [INFO FLW-0971] ft_scan_out[0] with BUFx2_ASAP7_75t_R: hold -4.8 -> 5.5 ps, setup 48.1 -> 21.1 ps.
   [INFO FLW-0971] up_scan_in[3] with HB1xp67_ASAP7_75t_R: hold -2.3 -> 0.9 ps, setup 41.9 -> 21.8 ps.
   [INFO FLW-0971] up_scan_in[3] with HB2xp67_ASAP7_75t_R: hold -2.3 -> 9.2 ps, setup 41.9 -> -2.2 ps.
   [INFO FLW-0973] 13 delay cells planned at output ports.
   [INFO FLW-0974] receiver.write_pointer[0]$_SDFFE_PN0P_/CLK: clock slew 70.5 ps at the slow corner.
   [INFO FLW-0975] 1 clock pins get a buffer of their own.

The 13 ports are ``ft_scan_out[0]``, ``up_scan_en``, ``up_scan_in[0]`` to
``[3]`` and seven ``up_quad_data`` bits between 1.9 and 2.9 ps. The trial
figures understate the cells' effect: an inserted cell at ``up_scan_in[2]``
read 2.4 -> 0.3 ps, because the net in front of it keeps its extracted
parasitics only where its pins are unchanged. The plan is therefore a
conservative choice of cell, and the final report after routing would have
been the figure to judge.

Detailed route
--------------

=========  ==========  =======================================
iteration  markers     time on eight threads
=========  ==========  =======================================
0          400         22 minutes (17.6 in the iteration)
1          378         13.8 minutes
2          --          stopped
=========  ==========  =======================================

The router's first pass again visited the whole tile, as in the trial of
tile-010, and so did the second. After it, 378 markers were left, all of
them metal spacing: 189 on M1 and 189 on M2. M1 carries no routed wire at
all in this tile (its wire length is 0 um), so these markers stand between
fixed shapes or pin vias, and one pass fixed none of them; in the route of
tile-010 the router's M1 spacing markers went from 26 to 10, 11, 2 and 0.
The run was stopped in the third pass, since at 14 minutes a pass it could
not have ended before the top's sign-off had to start.

The same stage was then repeated on a copy (four threads, the router ending
after its second pass, ``-droute_end_iter 1``) to read its marker report. It
gave the same 400 and 378 markers. Every one of the 378 is a spacing marker
between a clock net and VDD or VSS: 290 on the root nets of the gated
subtrees (``clknet_0_delay.delay_stage[1].stage_clk`` alone has 20), the
rest on gate outputs and delay nets of the tree (``delaynet_14_clk``,
``merge.merge_clk``). None touches an inserted cell or a net of the ECO::

   violation type: Metal Spacing
           srcs: net:VDD net:clknet_0_front.pixel0_clk
           bbox = (8.8740, 66.1590) - (8.9100, 66.1770) on Layer M1

The nets named carry the tree builder's non-default rules (75 nets of the
tile have one, ``CTS_NDR_0`` and up; ``clknet_0_front.pixel0_clk`` has
``CTS_NDR_27``). In the tile's own route they ended clean; rerouted or
rechecked in the ECO session, their pin vias on M1 and M2 stand too close to
the rails. Why the two sessions judge them differently was not found.

What was learned
----------------

* On this tile an ECO route costs about as much as the first two passes of
  a full route (36 minutes), not the few minutes of the changed nets.
* Before the next trial, keep the clock nets out of the router's work: lock
  their wires, or take their non-default rule off for the ECO route, and see
  whether the 378 markers go.
* The simpler path stays to put the port delay cells in before routing: in
  front of the port's last buffer, where the repair at global route leaves
  them, with ``up_scan_in`` in the list, and the clock pin's fix in the
  tree stage.
