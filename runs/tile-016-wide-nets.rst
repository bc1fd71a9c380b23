Tile 016: wide nets split in the ECO
====================================

The rebuilds of tile-015 failed sign-off on slew at one scan enable net,
``net14331``, 109 SE pins on one BUFx6f. On the routed tile of the second
rebuild, with sign-off's SS parasitics and the flow's SDC, the net reads::

    Pin capacitance: 87.181-114.766
    Wire capacitance: 13.080-13.080
    109  127.8  216.1   66.8  606.3 v place14341/Y (BUFx6f_ASAP7_75t_L)
               401.3  126.2  732.5 v lod.rho2_value[29]$_DFF_P_/SE (SDFHx1_ASAP7_75t_L)

The loads lie in a box of 14 x 16 um. The pins load the net seven times more
than its wire does, and the slew grows from 216 ps at the driver to 401 ps at
the far pins in the wire's resistance (6.8 kOhm summed over its 264
segments). The repair after global route saw this net under its limit even at
a 20% margin, and the routed and extracted net is what sign-off reads. The
other 201 nets on scan enable pins in the same build met the limit, with up
to 88 loads on a BUFx10 and up to 59 on a BUFx6f.

Fix
---

The cell ECO on the routed tile, which already plans delay cells for hold and
clock buffers on extracted wires, now also splits wide nets.
``eco_route_plan.tcl`` lowers its session's slew limit to
``TILE_ECO_SLEW_TARGET`` (280 ps), reads the report of pins over it, and groups
each net's pins into groups of at most ``TILE_ECO_SLEW_LOADS`` (40) by halving
the longer side of their box. Each group gets a buffer of its own
(``TILE_ECO_SLEW_BUFFER``, BUFx6f), which ``eco_route.tcl`` places at the
group's centre before the incremental route. The threshold-swap pass of
``eco.tcl`` had never fired, because it looked the report's pins up by their
printed names in the database. It now finds them through the timer, and a
name it cannot find stops the stage.

The run
-------

The ECO stage and everything after it were run again on the detailed route
of tile-015's second build (the stages up to detailed routing are unchanged),
first in a trial folder and then in the project's build folder, with the
scripts of commit 5e3f987. Both gave the same figures at every step below. The slew pass swapped the net's driver to SLVT, and
the plan split the net's 89 loads over 280 ps into four groups::

    [INFO FLW-0977] net14331: 89 loads over the slew target.
    [INFO FLW-0978] 4 buffers planned on wide nets.
    [INFO FLW-0986] slew_eco_019634 (BUFx6f_ASAP7_75t_L) in front of 22 loads.

The incremental route took 15.5 minutes on 8 threads and ended with no
violations. The flow's timing on extracted wires along the stage:

=========================================  ===============  ===============
flow timing, slow setup / fast hold (ps)   worst setup      worst hold
=========================================  ===============  ===============
routed, before the ECO                     -7.6             -11.0
after the first swaps                      +11.4            -2.9
after the cell ECO and its route           -12.8            +6.0
after the second swaps                     +10.3            +6.0
=========================================  ===============  ===============

Sign-off
--------

=============================  ==================  ==================
figure (sign-off)              tile-015, second    this run
=============================  ==================  ==================
slew pins over 320 ps, SS      89 (worst 445.2)    0
setup WNS, SS / TT / FF (ps)   +11.9 / +108.9 /    +10.3 / +108.9 /
                               +161.6              +161.5
hold WNS, SS / TT / FF (ps)    +11.8 / +9.0 /      +11.8 / +9.0 / +6.6
                               +6.6
cell area (um2)                not recorded        6,812.1
verdict                        FAIL: electrical    PASS (27)
=============================  ==================  ==================

``signoff run signoff/tau_tile.toml -j 6 --record`` in the build folder took
24.4 minutes::

    SIGNOFF PASS tau_tile: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults, record

The pending row ``tau_tile:electrical`` was removed first. In the trial folder
the same run had failed on that row alone, since nothing was left under it.
Static drop was 0.31% on VDD and 0.51% on VSS. The mutants gave 28 caught of
the whole draw and 19 of the control draw, as in tile-014.

The own checks on the final tile passed: the four chains shift
(``make checks-scan-tile``), SLVT is 18.7% of the cells and hold buffers
6.59% of the cell area (``make checks-cells-tile``). The tile's part of
``make handoff`` read its views back with setup +10.3 ps at the slow corner
and hold +6.6 ps at the fast one, against +10.3 ps and +6.1 ps in the flow's
final report.

Not done: the tile was not rebuilt from an empty folder on this commit. The
stages up to detailed routing are those of tile-015, whose scripts have not
changed since.
