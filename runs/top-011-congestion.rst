top-011: horizontal congestion over column 3's record macros
==============================================================

The top's global route has kept its horizontal overflow over column 3's record
macros since top-008. Detailed routing there cost 67 minutes and left 4,554
markers in top-009. This run looked for the cause and judged two floorplan
changes at global route.

Each trial is a global route of a placed database with the settings of
``flow/top/route_prepare.tcl``, five extra iterations and
``-allow_congestion`` on three threads. It runs without the SDC and before the
clock tree, so ``clk`` is still one unbuffered net. Its 636 to 638 vertical
overflows over the tiles belong to that net and are left out below. Three
placements were routed:

* top-011 base: the placement of the current commit (``53e0820``) from the
  main build.
* top-011 pins: ``make top-place`` with the record pins reordered.
* top-011 corridor: ``make top-place`` with the reordered pins and a soft
  blockage over the band above column 3's macros.

Cause
-----

The base trial put 359 horizontal overflows into the congestion report, all
of them between x = 460 and 500 um. Most lie over the eastern macro
``u_rec3_2`` (x 472.9 to 481.3 um)::

   Layer   Resource   Demand   Usage (%)   Max H / Max V / Total Overflow
   M2      1386925    370759   26.73%      2 /  0 / 59
   M4      1657440    563458   34.00%      5 /  0 / 210
   M6      1265758    436902   34.52%      3 /  0 / 97

   over u_rec3_2, y 24.0-36.7: gcells 131, overflow 168, capacity 0-28
   over u_rec3_2, y  1.1-12.0: gcells  41, overflow  41, capacity 7-8

The SRAM obstructs M1 to M4, so over the macro row (y 1.1 to 36.7 um) M6 is
the only horizontal layer, with 7 or 8 tracks a gcell (0.57 um) after the
band's M6 straps. Every wire that runs east past column 3 shares that cut
with the corridor above. We counted the nets whose M2, M4 or M6 guides cross
x = 478 um. There were 2,051 of them, about twice the 1,000 through wires
that the floorplan was sized for:

==================================================  =====
nets across x = 478 um (top-011 base)               count
==================================================  =====
record data of columns 0 to 2 to ``rec_data``         577
fetch lanes into the crossbar's lane queues           ~450
column 3's own SRAM pins (read, write, mask, addr)    312
feeder to column 3's tile, crossbar internals         ~700
==================================================  =====

Over the macro row alone, 478 nets crossed ``u_rec3_2`` on M6 against about
465 tracks. Three groups of wires use that strip:

* the read and write data of ``u_rec3_0`` and ``u_rec3_1``. Their pins face
  east into the next macro's back, and their logic, the tile's record lanes
  (x 519 to 558 um) and the record pins are all east of the group
* fetch lanes (113 nets)
* record data of columns 0 to 2 (100 nets), since column 0's pins began at
  y = 31 um, below the top of the macro row

Of the nets crossing the cut, 325 had every pin within 15 um of it. Most
belonged to the crossbar's lane queues, which global placement had put in the
corridor right above column 3's macros (3,195 cells, 590 um2 in a 41 x 39 um
window). Their local wiring took tracks that the through traffic needed.

Fix
---

Two floorplan changes, both restarting the top from the floorplan. They are
kept as a patch against ``53e0820`` in ``runs/top-011-congestion.diff`` and
are not in the flow yet, because the top of run top-010 was
already past placement when the trials ended:

* ``flow/top/pins.tcl`` fills the east edge with column 3's record port
  directly above the fetch ports (y 30.9 to 41.6 um), then columns 0 to 2.
  Column 3's output buffer lies east of its own macros, so its pins can sit
  low. The data of columns 0 to 2 now aim above the macro row.
* ``flow/top/macros.tcl`` adds a soft placement blockage over the band above
  column 3's record macros. It spans the group's x range plus the halo
  (442.2 to 483.3 um) and runs from the macro row's halo to the lower tile
  (36.7 to 75.6 um), which keeps the lane queues out of the cut. After
  placement, 111 cells (17 um2) remained in it.

The pin change alone did not help. Record data of columns 0 to 2 over
``u_rec3_2``'s macro row fell from 100 nets to 7, but the fetch lanes took
their tracks (67 to 111 nets at y 24 to 36.7 um), and the overflow rose. With
the blockage as well, the horizontal overflow dropped to 142:

==========================  =============  =============  ==================
trial global route          top-011 base   top-011 pins   top-011 corridor
==========================  =============  =============  ==================
overflow M2 / M4 / M6       59 / 210 / 97  36 / 333 / 99  7 / 107 / 28
horizontal overflow         366            468            142
vertical (``clk``)          637            636            638
wirelength                  1,281,610 um   1,284,038 um   1,353,610 um
placement WNS / TNS         -18.5 / -55.3  -53.5 / -1374  -40.6 / -1540 ps
==========================  =============  =============  ==================

The horizontal overflow in the three trials comes from the layer totals of
the final congestion table. The placement timing comes from
``place_report.tcl`` (ideal clocks, slow corner). For top-011 base it is the
main build's report of the same placement.

What is left
------------

The remaining 136 horizontal overflows in the report still lie over and
beside column 3's macros (x 440 to 500 um, y 0 to 40 um). They are the read
and write wires of ``u_rec3_0`` and ``u_rec3_1``, which cross their
neighbours on M6 because all of the column's record traffic is east of the
group. That part needs a larger change, such as a column 3 group with room
between the macros for their logic, and was not tried.

The worst placement paths in both new placements run from a ``fetch_ready``
input to the lane queues' ``port_ready`` registers (-40.6 ps in top-011
corridor, against -18.5 ps in the main build). This is the path class that
the repair after the clock tree already takes on, but the queues now sit
further from the east edge and it has to be watched there. We judged the
blockage only together with the pin change, and neither was carried through
the clock tree, detailed routing or sign-off. The 4,554 markers of top-009
have not been rerun. The hand-off pin order changes as well (column 3's
record port is now the lowest on the east edge), and the integration notes do
not list the order of the columns yet.
