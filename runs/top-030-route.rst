Top 030: the global-route gate, then the first detailed route of the revised top
================================================================================

Change
------

Commit 5b0cf39 changes the top's global-route stage in three ways:

* The first global route may take up to 15 extra congestion iterations
  (5 before). The router stops at the first iteration without overflow.
* After the setup and hold repair, ``repair_design`` runs once more for
  slew, capacitance and long wires, with its own incremental route. top-029
  ended the stage with pins over the 320 ps slew limit (worst 350.7 ps),
  because the timing repair and its incremental route came after the first
  slew pass.
* The stage ends with a gate: the final incremental route's congestion table
  must show an overflow total of zero, and setup at the slow corner must be
  within 5% of the period (-47.2 ps). Otherwise it stops with FLW-0940, after
  writing its database, and the detailed route does not start. The
  incremental route writes no congestion report file (seen on the tile: with
  an overflow of 186,356 the file was not written), so the gate reads the
  route's own log, kept with ``utl::teeStringBegin``. It stops with FLW-0941
  when that log holds no congestion table.

The gate was run once on a good and once on a bad input, on the tile's
clock tree database: with the stock layer adjustments it read overflow 0
and passed; with every layer's adjustment at 0.85 it read::

    Gate to the detailed route: overflow 186356, setup WNS -141.1 ps against -47.2 ps
    FLW-0940 global route leaves overflow 186356 or setup below 5% of the period; the detailed route does not start

Run
---

The build folder was empty (new machine). In a clean clone of commit
5b0cf39, with the tile of tile-019: ``make top-place`` (5 threads, from
21:03 to 21:19), ``make top-cts`` (21:19 to 21:46, after the tile's views),
then ``make top-route`` (12 threads) from 21:46.

The clock tree's database is the same as top-029's to the figure: after the
tree setup -2.9 ps, hold +7.6 ps, 6,609 hold buffers (4.12% of the top's
cell area), register arrival over band and tiles 495.3 to 550.1 ps. The
placement's gate check (``make top-gate-check``) passed on all 117 gates.

Global-route stage
------------------

The first route reached zero overflow after 11 of the 15 extra iterations
(7 min 10 s of routing)::

    Total          9946131       2492925           25.06%             0 /  0 /  0

Per layer, the demand is 31.3% of M2's resources, 25.8% of M3's, 35.8% of
M4's, 13.8% of M5's, 33.8% of M6's and 1.3% of M7's.

=============================================  ======================  ======================
figure                                         top-029 (flow GRT)      top-030
=============================================  ======================  ======================
overflow after the first route                 41 (5 iterations)       0 (11 iterations)
setup WNS / TNS before repair (ps)             -95.0 / -9,839          -65.4 / -3,926
hold WNS before repair (ps)                    -17.7                   -17.7
slew and long-wire buffers, first pass         1,081                   1,143
setup endpoints repaired                       252                     198
slew and long-wire buffers, second pass        none                    281 (4 slew, 275 long wires)
overflow at the end of the stage              not measured            0
setup WNS / TNS at the end (ps)                -2.4 / -2.4             -15.3 / -112.6
hold WNS at the end (ps)                       +5.8                    +7.8
slew and capacitance violators at the end     over 30 pins            none
stage time                                     30 min                  36 min
=============================================  ======================  ======================

top-029's figures before repair come from its probe, which routed with 5
iterations; top-030's from the stage itself.

The second pass put buffers on 275 wires longer than 80 um, some of them on
the grant loop, and the worst path at the end of the stage runs from
``crossbar.queue[4].lane_queue.offer_port[0]`` through four of the long-wire
buffers into ``fetch_edge[3].buffer.data[4]`` (-15.3 ps). No setup repair runs
after the second pass. The gate read::

    Gate to the detailed route: overflow 0, setup WNS -15.3 ps against -47.2 ps
