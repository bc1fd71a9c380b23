top-013: repeaters and clock buffers on the routed top (trial, not kept)
========================================================================

This trial worked on the routed database of top-012 (``5_route_routed.odb``,
the detailed router's output before the threshold swaps), in copies of the
build folder. Its change is ``runs/top-013-eco.diff`` (written by ``git
diff``); it is not in the flow.

What the reports of top-012 showed
----------------------------------

The worst setup path of the top (release-003, SS) spends 345 ps on one net:
``wire27265`` (BUFx16f) drives 74.3 fF to ``place40368`` on the way from
``rec_ready[0]`` to the head clock gate of record column 0, and the far pin
sees 764 ps of slew::

   1   74.2955    0.0173    0.0260    0.9755 v wire27265/Y (BUFx16f_ASAP7_75t_SL)
   1    0.7964    0.0459    0.3449    1.3204 v place40368/Y (BUFx6f_ASAP7_75t_SL)
   ...
                                       -0.3091   slack (VIOLATED)

The same corner has 324 pins over the 320 ps slew limit. The clock slew of
341.4 ps at TT on ``crossbar.queue[5]``'s offer registers comes from a last
buffer of the gated tree, ``clkbuf_3_4_0_crossbar_queue_5_lane_queue_offer_gate_icg_gclk``,
that stands at (456, 68) um while its eight sinks lie at x = 349 to 356 um,
y = 36 to 48 um. The lane queues' gated leaf nets span up to 160 um.

The ECO
-------

One session timed the routed top on extracted wires with the mode SDC and
listed:

* 152 nets with a pin over the slew limit, and 321 more nets whose wire
  alone takes over 30 ps on the worst path of one of the 1,460 failing setup
  endpoints (473 nets);
* 19 clock nets with a register clock pin over 70 ps of slew at the slow
  corner; their sinks more than 20 um from the driver fall into 42 groups,
  each to get a BUFx8 at its centre.

A second session kept every other net and every cell in place from the
resizer, ran ``repair_design -max_wire_length 80`` on placement estimates
(514 buffers on 383 of the 473 nets; it found 383 long wires and 4 slew
violations), inserted the 42 clock buffers, and legalized the 556 new cells
with all others locked (largest move 6.6 um).

Routing the ECO
---------------

* With the tile's ECO route script, the incremental global route had not
  finished after 30 minutes; that script sets none of the top's layer
  adjustments, layers or congestion limits. The run was stopped.
* With a script of the top's own that applies the route stage's settings
  (layer adjustments, ``-allow_congestion``, five congestion iterations, the
  reserved M7 tracks blocked during detailed routing), the incremental
  global route took under 2 minutes and pin access 9 minutes. The detailed
  router then stopped in its first pass, between 20 and 30% of the die::

     [ERROR DRT-1231] Pin record_column\[0\].fifo.slot_valid\[68\]$_SDFFE_PP0P_/SE does not have access point

  That register was in place before the ECO, its scan enable net
  (``net40950``) is not among the ECO's nets, and no new cell stands beside
  it.
* With a site of room on each side of every new cell, the route stopped at
  the same pin with the same error.
* An incremental route of the unchanged routed database, with no ECO cell
  at all, stopped at the same pin with the same error.
* The same, with the router's ``pin_access`` run first as the stock global
  route step does, stopped at the same pin with the same error.

So the detailed router of this installation cannot take up the routed top
again, whatever the ECO adds; no timing of an ECO result exists. The tile's
ECO route (tile-011 to tile-013) did not meet this error.

Repair at global route
----------------------

The top's own global route step (``flow/top/global_route.tcl``) routes once
and writes the guides; unlike the stock step it runs neither pin access
before routing nor any repair on global-route parasitics. A session on the
clock tree database of top-012 ran that global route and timed it on
global-route parasitics:

::

   == after global route
   worst slack max -295.0
   worst slack min -60.9
   tns max -17885.1
   place40368/A                          320.00  783.14 -463.14 (VIOLATED)

So the long net of the worst path is in plain sight before detailed
routing. Two repairs were then tried in the same kind of session, each
followed by legalization, an incremental global route and a new estimate
on global-route parasitics:

* ``repair_design -max_wire_length 80`` over the whole top, on
  global-route parasitics, printed no progress line in 30 minutes and was
  stopped.
* The same on placement estimates inserted 4,836 buffers in 3,863 nets
  (largest move 10.7 um) in about 6 minutes::

     == after repair_design with 80 um wires
     worst slack max -199.4
     worst slack min -59.4
     tns max -30280.9
     place40368/A slew 89.818604

  The worst setup path gains 96 ps and the long net's slew falls from 783 to
  90 ps, but the total negative slack grows from -17.9 to -30.3 ns. Which
  paths got worse was not read out, and no timing repair followed the
  buffering in this session.
* The ECO's own choice of nets, made on global-route parasitics (47 nets
  with a pin over the slew limit and 126 with over 30 ps of wire on the
  worst path of one of the 677 failing endpoints), buffered by the ECO's
  procedure with every other net and cell kept: 192 buffers on 140 of the
  173 nets. It made the top far worse::

     == after targeted repeaters
     worst slack max -375.7
     worst slack min -60.9
     tns max -109547.6
     setup endpoints failing 1745
     place40368/A slew 132.187286

  The cause was not read out in this session; the ECO of the routed top
  used the same procedure and was never timed, since it could not be
  routed.

Not done
--------

* No ECO result of the top was routed or timed, so the flow keeps the
  threshold swaps of top-012 as its only ECO on the routed top.
* The top's global route step still runs no repair. Design-wide buffering
  with an 80 um cap, followed by timing repair, is the next thing to try
  there; it needs a new detailed route of about two hours.
