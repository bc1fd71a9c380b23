Top 026 and 027: the macro row leaves the east end
==================================================

Top-026 is the committed flow (commit 9540ffd) on this build's tile, tile-018:
synthesis, floorplan, placement and the clock tree, with the tile timed by
views of its clock-tree database up to placement and by its routed views from
the tree on. Top-027 changes the floorplan only (commit of this record).

Cause
-----

In top-024 the global route after the tree overflowed at x 400 to 480 um,
at the east face of column 3's macros (x 411 um, pins facing east) and in the
lane queues' boxes from x 414.3 um, 24.5 um wide each with one register width
between stacks. The detours around them cost 85 ps on the crossbar's grant.
The band west of x 340 um carried under 31% cell area. Top-026 repeats this on
tile-018's views.

Change
------

* Column 2's record macros stand west of the descriptor pair (x 220.5 um)
  and column 3's east of it (x 309.7 um), each followed by its quad's 256
  request pins. The pair moves 2.1 um east of the centre (x 286.9 um), which
  is what column 2's group and quad 1's pins need. The request's control pins
  move from the pair's west side to its east side.
* The east end, which holds no macro and no request pin, then starts at
  x 376.1 um instead of 414.3 um, and the four lane queue boxes across are
  34.0 um wide instead of 24.5 um.
* Each lane queue stack is followed by 1.6 register widths instead of 1.0
  (``TOP_QUEUE_SPACING``), so the queues' registers fill the wider boxes.

Runs
----

Both placements took the flow's tree stage (5 threads). Each tree database
was then probed by a global route with the flow's layer adjustments and five
extra iterations, timed on its parasitics with the tree propagated, without
repair (``make top-grt-probe``, ``flow/top/grt_probe.tcl``; top-026's probe
was the same commands in a scratch script). The band cut figures come from
``scripts/band_cuts.tcl`` on the probe's guides.

===============================================  ===================  =====================
figure                                           top-026 (committed)  top-027 (this change)
===============================================  ===================  =====================
setup WNS / TNS at placement, ideal clocks (ps)  0.0 / 0.0            0.0 / 0.0
setup WNS / TNS after the tree's repair (ps)     0.0 / 0.0            0.0 / 0.0
hold WNS after the tree's repair (ps)            +8.3                 +8.5
clock arrival over band and tiles (ps)           498.1 to 549.0       477.8 to 549.5
hold buffers, share of the top's cell area       3.92%                4.24%
global route overflow, M2 / M4 / M6              574 / 852 / 284      12 / 11 / 8
global route overflow, all layers                1,744                31
setup WNS on global-route parasitics (ps)        -114.3               -49.9
setup TNS on global-route parasitics (ns)        -8.81                -5.85
hold WNS on global-route parasitics (ps)         -12.2                -9.7
worst band cut, share of free tracks             0.639 at x 409.8 um  0.544 at x 470.3 um
worst band cut, share of the router's capacity   0.968 at x 449.7 um  0.868 at x 470.3 um
cuts over 0.70 of the router's capacity          26                   21
===============================================  ===================  =====================

The overflow at the east face of the macro row is gone, and the worst cut now
lies in the lane queues' boxes at x 470 um, at 0.544 of its free tracks, under
the 70% that the floorplan aims at. Against the router's capacity after its
layer adjustments, 21 cuts stay above 0.70.

Setup still misses by 5.3% of the period on the probe's parasitics, on the
same loop as before: a queue's ``offer_valid`` through the crossbar's
round-robin grant into another queue's offer registers and the fetch edge
buffers' data::

    crossbar.queue[4].lane_queue.offer_valid$_SDFFE_PP0N_/QN   633.4
    _085493_/Y (AND5x1_ASAP7_75t_SL)                          1236.8   (164.5 ps, 24.9 fF)
    place47537/Y (BUFx6f_ASAP7_75t_L)                         1405.4   (34 loads)
    crossbar.queue[0].lane_queue.offer_valid$_SDFFE_PP0N_/D   1486.5   slack -49.9

The path carries 70 ps of clock skew between the two queues' registers and
several single-strength cells that the repair on global-route parasitics
upsizes. Whether that repair converges on this layout is the next step (the
global-route stage of the flow); in top-024 it did not converge in 63 minutes.
The grant across eight boxes remains the RTL-level limit: a registered grant
would cut the loop, and is not part of this change.

The band cut figures of top-027's probe are in ``runs/top-027-band-cuts.csv``
(written by ``scripts/band_cuts.tcl``).
