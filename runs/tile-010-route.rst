tile-010: the tile rebuilt from synthesis, with slew and port hold repair before routing
========================================================================================

The build folder started empty, so the tile was rebuilt from synthesis with
``make tile-place``, ``make tile-views`` and ``make tile-picture``: placement
on four threads, the tree, routing and the final steps on eight. Two changes
went in after the tree, both aimed at the misses of tile-009 that needed new
wires:

* ``repair_design`` with a slew margin of 20% (``TILE_SLEW_MARGIN``), for the
  101-pin net that ran at up to 397 ps after routing.
* A delay cell in front of each scan feedthrough output (``ft_scan_out`` and
  ``up_scan_en``) until its hold slack reached 20 ps, as long as setup kept
  50 ps (``TILE_PORT_HOLD_MARGIN``, ``TILE_PORT_SETUP_FLOOR``).

The ECO stage also gained a setup pass by threshold swaps (below).

Clock tree and global route
---------------------------

The slew pass found nothing to repair after the tree. Each of the five ports
took one HB1xp67, which moved its hold from about -14 to +26.5 ps and its
setup down to +0.4 ps. The HB1xp67 drives the port's 8 fF load, so it costs
93 ps at SS for 42 ps at FF::

   port hold: ft_scan_out[3] hold 26.5 ps, setup 0.4 ps
   port hold: up_scan_en hold 26.6 ps, setup 0.7 ps
   port hold: 5 delay cells in front of scan feedthrough ports

The repair at global route then resized those cells to BUFx2 for setup, so
the port hold went back down. It also found two slew violations and buffered
both nets. The estimate after global route was -12.7 ps of setup at the slow
corner, on the lane inputs behind their hold buffers (``quad_data`` to
``receiver.input_data``), and +3.5 ps of hold at the fast corner.

Detailed route
--------------

=========  =========
iteration  markers
=========  =========
0          13,418
1          1,977
2          1,216
3 to 5     56, 1, 0
=========  =========

The router took 81 minutes on eight threads and left no marker.

ECO
---

On the extracted wires the routed tile had -11.3 ps of setup and -12.6 ps of
hold. ``flow/tile/eco.tcl`` swapped 17 buffers on port paths to RVT for hold
and then 111 cells on failing setup paths one flavor faster. A setup swap is
undone when the worst hold slack through the cell drops below zero or below
its old value::

   [INFO FLW-0961] 0 slew drivers swapped to SLVT.
   [INFO FLW-0962] 17 buffers on output port paths swapped to RVT.
   [INFO FLW-0963] 111 cells on setup paths swapped one flavor faster.
   worst slack max 0.1
   worst slack min -4.8

Two port paths stayed short of hold, ``up_scan_out[0]`` to ``ft_scan_out[0]``
by 4.8 ps and ``ft_scan_in[3]`` to ``up_scan_in[3]`` by 2.3 ps. The second
kind of port (``up_scan_in``) was not in the list of the delay-cell pass at
all. Each path had 42 to 48 ps of setup left, so one BUFx2 in front of the
last buffer would have closed it. We tried that on a copy of the routed
database: two buffers placed, only the four touched nets' wires removed, an
incremental global route and ``detailed_route``. The router's first pass
still swept the whole tile and had not finished after 29 minutes on four
threads (338 markers at 90%), so the trial was stopped and the ECO was not
made.

Result
------

The final report reads the extracted parasitics for each corner:

=============================  ==============================
item                           tile-010
=============================  ==============================
setup WNS / TNS, slow          -3.1 / -36.6 ps
setup WNS, fast                +174.7 ps
hold WNS, slow                 +1.3 ps
hold WNS / TNS, fast           -4.8 / -17.9 ps
routing markers                0
cells                          46,222
cell area                      6,674.2 um2
hold buffers                   4,102 cells, 5.90% of cell area
SLVT share                     19.4% of cells
clock arrival, slow            183.1 to 252.5 ps (69.4 ps)
=============================  ==============================

Sign-off
--------

``signoff run signoff/tau_tile.toml -j 4 --record`` found the setup at SS
met and only the port hold short, and ``electrical`` passed::

   OPEN  slack  28 of 30 items passed
         fail output_hold/func/FF: -0.004759 ns (at least 0), up_scan_out[0] to ft_scan_out[0];
         3 of 511 endpoints miss, by 0.007054 ns in all

The first run (``-j 4``) also failed ``electrical`` on its old pending row,
which nothing fails under any more, and ``clocks`` on one register's clock
pin::

   fail slew/func/TT: 64.651 ps (at most 60), receiver.write_pointer[0]$_SDFFE_PN0P_/CLK; 1 of 6557 pins over

The electrical row was removed, a row for the clock slew added, and the run
repeated (``-j 3``, 66 minutes to its DRC)::

   SIGNOFF OPEN tau_tile (not signed off): 24 passed; open: slack, clocks

=============================  ==============================
sign-off figure                tile-010
=============================  ==============================
setup slack, SS                +0.4 ps
hold slack, FF                 -4.8 ps
clock skew / mean latency, SS  64.0 / 212.7 ps
clock slew, TT                 64.7 ps at one pin
DRC (36 of 140 windows)        0
LVS (metal trace)              pass
static IR drop                 0.31% (2.2 mV)
power, workload, TT            15.15 mW
utilization                    56.6% of the core
=============================  ==============================

Open
----

* The port hold of three scan feedthroughs. The delay cell must go where the
  repair at global route leaves it alone, in front of the last buffer rather
  than at the port, and the ``up_scan_in`` ports need it too.
* The ECO session read setup as +0.1 ps after its swaps, while the final
  report gives -3.1 ps on the same wires. Both take the mode SDC, but the
  final report times with the constraints that the flow wrote for that stage.
  Which of the two matches sign-off was not checked beyond the verdict above.
* The clock arrival spread (69.4 ps) is wider than in tile-009 (50.4 ps).
