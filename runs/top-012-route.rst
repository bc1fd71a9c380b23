top-012: the top rebuilt with column 3's record pins low and a blockage over its macros
======================================================================================

This run rebuilt the top from an empty build folder with the two floorplan
changes of top-011 in the flow: column 3's record port placed first above the
fetch ports on the east edge, and a soft placement blockage over the band
above column 3's record macros. It ran ``make top-synth`` to ``make
top-route`` on the placed abstract of the tile (``make tile-abstract``) and on
views written from the tile's clock tree database (``make top-tile-model``),
since the tile of tile-013 was still being routed; the final stages read the
tile's routed views. Routing and the final steps ran on twelve threads.

The synthesis stage first stopped at its database step, which reads the
tile's Liberty, because the tile's placed abstract did not exist yet. That
step was run again by the same command once it did, and the stage stamp was
then set by hand. ``make signoff`` builds the tile first and does not meet
this.

Placement
---------

The blockage did what it was meant to: no lane queue is placed over column
3's macros now. The lane queues moved west and north instead, most of them
between x = 250 and 420 um (``crossbar.queue[4]`` to ``[6]`` around x = 280
to 350 um), which lengthens their paths from the east edge. The timing report
after placement (ideal clocks, slow corner) reads

::

   wns max -181.9
   tns max -6380.2

against -40.6 ps in the trial placement of top-011 and -18.5 ps in top-010.
The worst paths run from ``fetch_ready[1]`` on the east edge to the
``port_ready`` registers of ``crossbar.queue[3]``, through two long-wire
buffers and a NAND2x1 that drives 8.5 fF with a 164 ps slew. That path class
is the one that top-011 flagged to be watched.

Clock gates split by location (not kept)
----------------------------------------

The clock gates of the lane queues and record buffers serve registers that
placement spreads over 70 to 240 um. A gated tree that wide comes late at its
far registers, so the gate is tapped early, and its enable loses the
difference. A trial split each gate whose registers span more than 50 um into
one copy for each cluster of registers, on the same enable. On this placement
118 of 133 gates qualified and got 475 copies. The tree stage then ran twice
on the same placed database, with and without the split:

==========================================  ==============  ==============
after the tree (placement RC, slow)          without split   with split
==========================================  ==============  ==============
gates on taps of their own                   130             604
taps changed in the last trim pass           1               262
band and tiles, arrival                      502.1-585.5 ps  468.1-600.0 ps
spread                                       83.4 ps         131.9 ps
setup endpoints failing before repair        524             937
setup WNS after the capped repair            -213.1 ps       -209.1 ps
endpoint TNS after the capped repair         -21.0 ns        -58.7 ns
==========================================  ==============  ==============

With the split, each copy and its few registers still came late by the gate's
own delay, so nearly every copy got a tap, and the 604 taps on the shared
splitters did not settle in three trim passes. The split was taken out of the
flow again. Both columns ran on five threads in the flow's build folder, the
split first, stopped during its hold repair. A third session without the
split on two threads gave the same tree and balance figures to the tenth of
a ps, but its setup repair took other moves (endpoint TNS -15.8 ns).

Clock tree and repair
---------------------

The tree and its balance came out close to top-010's. Setup after the capped
repair is far worse, because the worst paths now cross the band::

   [INFO FLW-0946] Arrival over band and tiles: 502.1 to 585.5 ps, spread 83.4 ps.
   [INFO RSZ-0032] Inserted 10333 hold buffers.
   [INFO FLW-0949] Hold buffers: 10333 cells, 1054.6 of 11840.0 um2 (8.91%).
   wns max -160.9
   tns max -2490.5
   worst slack min -5.5

A session on a copy of this tree (two threads, placement wires, the mode
SDC) listed 212 failing setup endpoints, 18 of them clock-gate enables. The
worst classes are these:

==========================================================  ==========
from, to                                                    worst
==========================================================  ==========
``rec_ready[1]`` to the head gate of record column 1          -166.3 ps
``rec_ready[0]`` to the head and spare gates of column 0      -160.3 ps
lane queues' offer valid and port to another queue's gate     -137.1 ps
``u_tile_lower_3/ft_rec_data`` to ``u_rec3_*`` write address  -83.2 ps
``fetch_ready[1]`` to the lane queues' ``port_ready``         -77.2 ps
==========================================================  ==========

The record port's ready input crosses the whole band, from the east edge to
the output buffer of columns 0 and 1 (x = 72 to 270 um), on a wire of 48 fF
and 229 ps, and the head gate there is clocked 230 ps before the port's
reference, since its tap serves registers that run from the column's SRAMs to
the east edge.

Global route
------------

The total overflow fell from 881 (top-010) to 616, but it still lies over
column 3's record macros. Of the 610 overflows in the congestion report, 540
are horizontal at x = 440 to 500 um and y = 0 to 40 um. The read data of
``u_rec3_0`` and ``u_rec3_1``, which cross their neighbours on M6 as top-011
left open, take part in 165 of the 480 congested gcells there. Most other
nets in them carry the resizer's names and were not traced further::

   Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
   M2             1384696        425692           30.74%             2 /  0 / 24
   M4             1657440        618787           37.33%             4 /  0 / 418
   M6             1265758        491456           38.83%             2 /  0 / 170
   Total          8784258       2216390           25.23%             9 /  3 / 616

   wns max -245.0
   tns max -20008.0
   worst slack min -51.2

Detailed route
--------------

==========  ==========  ==========  ========
pass        top-010     top-012     minutes
==========  ==========  ==========  ========
0           30,670      31,036      22
1           5,595       5,279       23
2           4,110       4,101       13
3           493         343         7
4 to 10     385 to 347  225 to 152  2 to 12 each
11          325         139         14.5
12          267         66          10
==========  ==========  ==========  ========

The router took 129 minutes on twelve threads, against 191 on eight in
top-010, and left 66 markers against 267. Every one still lies over column
3's record macros, at x = 444.5 to 481.4 um and y = 25.1 to 34.4 um, most of
them over ``u_rec3_2`` (x 472.9 to 481.3 um). The largest group is 25 shorts
on M6, the only horizontal layer over the macros, followed by end-of-line
and spacing rules on M5 to M7.

Threshold swaps and final report
--------------------------------

The new ECO stage (``make top-eco``) timed the routed top on extracted wires
with the mode SDC and ran the tile's swap scripts unchanged::

   worst slack max -306.1
   worst slack min -57.9
   [INFO FLW-0961] 132 slew drivers swapped to SLVT.
   [INFO FLW-0962] 0 buffers on output port paths swapped to RVT.
   [INFO FLW-0963] 1118 cells on setup paths swapped one flavor faster.
   [INFO FLW-0964] 528 cells on hold paths swapped one flavor slower.
   worst slack max -306.2
   worst slack min -49.0

The setup swaps moved the total but not the worst path, which is wire and
clock, not cells. The final report then reads the extracted parasitics for
each corner with the tile's routed views of tile-013:

=================================  ==================  ==================
final report                       top-010             top-012
=================================  ==================  ==================
setup WNS / TNS, slow              -209.2 / -33,023    -316.4 / -29,206 ps
hold WNS, both corners             -57.2 ps            -49.0 ps
global route overflow              881                 616
routing markers                    267                 66
detailed routing, minutes          191 (8 threads)     129 (12 threads)
slew pins over 320 ps              287, worst 872 ps   324, worst 764 ps
capacitance pins over the limit    1                   2
clock latency (clk), slow          273.9-614.2 ps      262.9-652.9 ps
=================================  ==================  ==================

The worst setup path is now ``rec_ready[0]`` to the head gate of record
column 0 (-316.4 ps), the class found after the tree. In top-010 the
worst was a lane queue's offer gate (-209.2 ps), and ``rec_ready[0]`` into
column 0's spare gate missed by 45 ps at TT in its sign-off.

Sign-off checks and own checks
------------------------------

The full sign-off of the top was not run. ``signoff run
signoff/tau_top.toml --only slack,clocks,electrical,routing -j 10`` ran on
the routed top, beside ``make checks``. Its slack, electrical, routing and
clocks checks took 7, 7, 24 and 54 minutes::

   OPEN  electrical   1 of 13 items passed, 425 s
   OPEN  slack        26 of 36 items passed, 428 s
   OPEN  routing      4 of 20 items passed, 1427 s
   OPEN  clocks       12 of 16 items passed, 3225 s
      fail setup/func/SS: -0.3091 ns (at least 0), rec_ready[0] to record_column[0].fifo.buffer.head_gate.icg/ENA; 599 of 36804 endpoints miss
      fail hold/func/FF: -0.048984 ns (at least 0), crossbar.queue[5].lane_queue.entry[0].stored_port[0]$_DFF_P_/QN to
           crossbar.queue[5].lane_queue.offer_slot[5]$_DFF_P_/SI; 386 of 36661 endpoints miss

The clocks check found 122 of 16,355 clock pins over 60 ps of slew at TT,
the worst 341.4 ps at ``crossbar.queue[5].lane_queue.offer_slot[11]``, and a
port skew of 62.8 ps at SS (59 of 2,519 port registers over 47.2 ps, the
worst in record column 3's output buffer) and 50.3 ps at TT (12 over). The
routing check read the router's 66 markers, 25 of them shorts on M6.

``make checks`` on the outputs of tile-013 and top-012 (run checks-008)
passed six of its seven steps. The flat clock and timing step failed::

   FAIL insertion delay slow: latest 652.9 ps over 68491 registers, limit 595 ps
   FAIL clock skew slow: 179.4 ps from 473.5 to 652.9 ps, limit 100 ps
   FAIL setup slow: WNS -279.0 ps, TNS -25826.4 ps
   FAIL hold slow: WNS -35.0 ps, TNS -1624.6 ps
   PASS insertion delay fast: latest 472.9 ps over 68491 registers, limit 595 ps
   FAIL clock skew fast: 157.3 ps from 315.6 to 472.9 ps, limit 100 ps
   FAIL setup fast: WNS -81.2 ps, TNS -138.9 ps
   FAIL hold fast: WNS -49.0 ps, TNS -6732.7 ps

The two insertion lines above leave out the step's count of registers "in
block instances". That count is wrong, since its test looks for a slash in
the clock pin's full name, which every pin name has. The limits are judged
over all registers and are not affected.
SLVT cells are 12.4% of the top's 71,410 cells and hold buffers 8.91% of its
cell area. ``make checks-bad`` was not run on these outputs.

Not done
--------

* The DRC deck, the metal-trace LVS and every other sign-off check of the
  top were not run on top-012. ``make signoff`` was not run.
* The remaining overflow and markers over column 3's record macros need a
  floorplan change there, such as room between the macros for their logic.
* The worst setup classes need the record output buffers and the lane queues'
  offer registers placed near the east edge, or fewer registers per gate;
  neither was tried in this run.
