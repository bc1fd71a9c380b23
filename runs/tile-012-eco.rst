tile-012: the cell ECO on the routed tile, with the tree's non-default rules off
==================================================================================

The cell ECO of tile-011 went into the flow as the tile's ECO stage
(``make tile-eco``), with one change: before its detailed route, the 75 nets
that carry the tree builder's non-default rules lose them
(``flow/tile/eco_route.tcl``). In tile-011 every one of the router's 378
lasting markers stood between such a clock net and a rail on M1 or M2. A
trial on a copy (three threads) with the rules off ended its first pass with
22 markers and its second with none, and the stage was then run in the main
build folder on eight threads. Everything before the ECO stage is that of
tile-010; the settings of the stage are in ``flow/tile/eco.mk``.

The stage
---------

#. Threshold swaps on the routed tile (as in tile-010): 17 port buffers to
   RVT, 111 setup cells one flavor faster; hold -4.8 ps at the fast corner.
#. The plan on extracted wires (as in tile-011): 13 delay cells at output
   ports (``ft_scan_out[0]``, ``up_scan_en``, ``up_scan_in[0]`` to ``[3]``
   and seven ``up_quad_data`` bits under 3 ps of hold), one BUFx4 (SLVT) in
   front of the clock pin of ``receiver.write_pointer[0]`` (70.5 ps of slew
   at the slow corner).
#. The insertions, legalized with every other cell locked, and an
   incremental route with the tree's rules off::

      [INFO FLW-0982] 14 cells inserted.
      [INFO FLW-0984] 75 nets lose the tree's non-default rule for the ECO route.
      [INFO DRT-0199]   Number of violations = 22.
      [INFO DRT-0199]   Number of violations = 0.

   The router took 16 minutes on eight threads for both passes.
#. Threshold swaps again on the new wires. The reroute had cost setup at the
   slow corner (-13.7 ps) and brought fast-corner hold to +0.3 ps; 519
   cells on failing setup paths went one flavor faster::

      worst slack max -13.7
      worst slack min 0.3
      [INFO FLW-0963] 519 cells on setup paths swapped one flavor faster.
      [INFO FLW-0964] 0 cells on hold paths swapped one flavor slower.
      worst slack max 0.1
      worst slack min 0.3

Result
------

The final report reads the extracted parasitics for each corner, with the
constraints that the flow wrote for the stage:

=============================  ================  ================
item                           tile-010          tile-012
=============================  ================  ================
setup WNS / TNS, slow          -3.1 / -36.6 ps   -2.4 / -20.2 ps
setup WNS, fast                +174.7 ps         +164.9 ps
hold WNS, slow                 +1.3 ps           +1.3 ps
hold WNS / TNS, fast           -4.8 / -17.9 ps   -0.7 / -1.7 ps
routing markers                0                 0
cells                          46,222            46,236
cell area                      6,674.2 um2       6,675.2 um2
hold buffers                   5.90% of area     5.90% of area
SLVT share                     19.4%             19.6%
clock arrival, slow            183.1 to 252.5    203.4 to 245.0 ps
=============================  ================  ================

Timed on the same wires with the mode constraints (``constraints/
tau_tile_func.sdc``) and each corner's SPEF, as sign-off times, the tile had
+0.1 ps of setup (``up_scan_in[0]``) and +0.3 ps of hold, and its highest
clock slew at the slow corner was 35.8 ps.

Sign-off
--------

``signoff run signoff/tau_tile.toml -j 12 --record``, with the two rows of
the tile taken off ``signoff/pending`` beforehand (16 minutes)::

   PASS  electrical   13 of 13 items passed
   PASS  slack        30 of 30 items passed
   PASS  lvs          7 of 7 items passed
   PASS  clocks       10 of 10 items passed
   PASS  drc          3 of 3 items passed
   PASS  routing      6 of 6 items passed
   SIGNOFF PASS tau_tile: 26 passed; not applicable: frozen, macros, antenna, rebuilt, levels, goals, faults, record

=============================  ==============================
sign-off figure                tile-012
=============================  ==============================
setup slack, SS / TT / FF      +0.14 ps / +106.2 ps / +164.9 ps
hold slack, SS / TT / FF       +1.3 ps / +0.2 ps / +0.3 ps
output hold, FF                +1.4 ps (``up_quad_data[121]``)
clock slew, TT                 29.9 ps (limit 60)
port skew, SS                  20.9 ps (limit 47.2)
clock skew / mean latency, SS  39.1 / 212.3 ps
DRC (36 of 140 windows)        0
LVS (metal trace)              pass, 0 shorts, 0 of 46,574 nets open
static IR drop                 0.31%
power, workload, TT            15.14 mW
utilization                    56.7% of the core
=============================  ==============================

Weaknesses
----------

* The margins are a fraction of a ps: setup +0.14 ps at SS on the scan
  feedthrough ``ft_scan_in[0]`` to ``up_scan_in[0]``, whose delay cell took
  most of its setup, and hold +0.2 ps at TT. Flat timing at the top reads
  hold inside a block a few ps worse than the block alone, so the top's
  flat check can still show small hold misses inside the tiles.
* The ECO stage redoes the router's first two passes over the whole tile
  (16 minutes on eight threads) for 14 cells.
* With the tree's non-default rules off, the router may have moved clock
  wires to single spacing where it rerouted them; which clock wires moved
  was not read.
* The top's routed database (top-010) was built on the views of tile-010;
  release-002 signed it off with those of tile-012 without building it
  again. By the plan's trial figures, the ports that took a delay cell are
  about 10 ps later at the fast corner and about 25 ps at the slow one.
* ``duplicates --change`` finds the session setup (database, constraints,
  extraction, SPEF per corner) written twice, in ``eco.tcl`` and
  ``eco_route_plan.tcl``, and the two swap steps of ``mk/tile.mk`` of the
  same shape. Folding them into one helper changes the stage's inputs and so
  redoes the stage; it waits for the stage's next change.
