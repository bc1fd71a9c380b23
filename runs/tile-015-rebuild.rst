Tile 015: rebuild with every thread count pinned
=================================================

Yosys now runs on one thread (``YOSYS_MAX_THREADS = 1`` in the shared
synthesis settings), and the thread counts of the tile's stages, four up to
placement and eight from the clock tree on, are part of the stage hashes. The
tile's wire estimates (``parasitics.tcl``) moved from the back-end settings
into ``config.mk`` and count as an input from the floorplan on. The tile was
then rebuilt from an empty build folder on the RTL and scripts of commit
b486201.

Synthesis repeats
-----------------

Two syntheses of the top at one thread, in two checkouts, gave netlists that
differ only in the source paths that Yosys writes into its attributes. With
the default thread pool, tile-014 had found about 4,145 pass-through buffers
numbered and ordered differently from run to run. The OpenROAD stages already
repeated exactly at their pinned counts (tile-014), so a rebuild from the same
commit in the same folder now gives the same tile.

The rebuild
-----------

The new netlist numbers its buffers differently from tile-014's, so placement
and everything after it changed. Flow times on a loaded machine: synthesis
3.2 min, placement 6.8 min, clock tree 5.3 min, global route 12.0 min,
detailed route 78.0 min (8 threads, 16.2 GB), 2 h 30 min to the views.

========================================  ================  ================
figure (sign-off)                         tile-014          rebuild
========================================  ================  ================
setup WNS, SS / TT / FF (ps)              +13.0 / +113.3 /  +10.8 / +107.4 /
                                          +165.5            +160.2
hold WNS, SS / TT / FF (ps)               +10.8 / +8.6 /    +11.8 / +9.1 /
                                          +6.1              +6.8
cell area (um2)                           6,761.3           6,811.1
hold buffers (share of cell area, flow)   6.68%             6.59%
power, TT workload (mW)                   15.15             15.23
verdict                                   PASS (27)         FAIL: electrical
========================================  ================  ================

Sign-off failed on slew alone, at every corner and in both modes::

    fail slew/func/SS: 86 pins over; worst lod.rho2_value[29]$_DFF_P_/SE 0.3915 ns (at most 0.32)
    fail slew/func/TT: 26 pins over
    fail slew/func/FF: 14 pins over

The pins are the scan enable inputs of one net of 109 loads (``net14331``,
driven by a BUFx6f over 14 x 16 um) and of a few neighbouring nets. The
repair after global route had found nothing to fix on that net (``repair_design``
repaired 0 of 46,792 nets), while the ECO stage, on extracted wires, read
391 ps. The clock tree stage repairs slew to a 20% margin, but the stock
repair after global route ran without one.

Second rebuild from global route
--------------------------------

With the repair after global route working to the same 20% margin
(``route_layers.tcl`` sets ``SLEW_MARGIN``), the tile was built again from
global route. The repair now found three slew violations and buffered two
nets, neither of them the scan enable net, and detailed routing ended with no
violations after 86.8 minutes. The ECO stage then read the same pins worse
than before::

    lod.rho2_value[29]$_DFF_P_/SE         320.00  444.72 -124.72 (VIOLATED)

Sign-off of this build (``signoff run signoff/tau_tile.toml -j 10``, in the
trial's own folder) failed on slew alone again, with every other check that
had reported by then passing, slack included::

    fail slew/func/SS: 89 pins over; worst lod.rho2_value[29]$_DFF_P_/SE 0.4452 ns (at most 0.32)
    fail slew/func/TT: 70 pins over; worst lod.rho2_value[29]$_DFF_P_/SE 0.4022 ns (at most 0.32)
    fail slew/func/FF: 68 pins over; worst lod.rho2_value[29]$_DFF_P_/SE 0.3996 ns (at most 0.32)

The slew hardly changes from SS to FF, so it comes from the wire rather than
from the driver. The global-route estimate of this net is not just short by a
margin. It
misses by 70% or more, while the flow's SDC already lifts the case analysis
on ``scan_en`` so that repair sees the net. The cause is not found yet. The
next step is to compare the net's routed length, vias and coupling with its
estimate, and to give the repair a fanout limit for such nets. The margin
stays in the flow, since it costs two buffers.

The ECO stage's own slew pass swapped no driver in either build, because it
looks the pins up by the names that the timing report prints, and an escaped
instance name does not match them. That pass is left as it is and is listed as
a weakness.
