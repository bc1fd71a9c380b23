top-010: clock gates and SRAMs on taps of their own
====================================================

This run took the placed top of the current RTL through ``make top-cts`` on
five threads, with the tile timed by views written from the tile's clock tree
database (``make top-tile-model``). Those views estimate the tile's clock
wires on M5 as the tile's own flow does, and give a tile insertion delay of
226.4 ps at the slow corner. The same placement was also taken through the
clock tree stage with the scripts of top-008, which is the "before" column
below. Every figure is at the slow corner with placement parasitics unless
it says otherwise.

Causes
------

With the scripts of top-008 the balance itself held. The column groups and
the tiles ended within 15 ps of each other, and the free-running registers
at 534.8 to 567.2 ps. The damage was done after the balance, by two kinds of
load that were hung straight onto tree nets::

   [INFO FLW-0938] Free-running registers: 5701, arrival 534.8 to 567.2 ps, mean 547.5 ps.
   [INFO FLW-0932] 28 SRAM clock pins joined to the register tree.
   [INFO FLW-0939] clk registers of the band: 16035, arrival 513.3 to 719.9 ps, mean 609.5 ps.

The first was the SRAM clock pins. Each pin is 25 fF, and the join hangs
them on the nets of the nearest register's path. In a trial session with the
new gate taps and the old join, the net below column 2's first builder buffer
carried the ``wclk`` and ``rclk`` of three macros, 40 um down at the SRAM
row. Its slew reached 700 ps, and one buffer of the next level received its
clock 142 ps after its sibling on the same net::

   clkbuf_0_clock_column_2_net_regs   Y  arr 515.1 slew  99.5
   u_rec2_0.u_macro                rclk  arr 822.8 slew 699.5
   clkbuf_2_1_0_clock_column_2_net_regs A  arr 678.7 slew 545.7
   clkbuf_2_3_0_clock_column_2_net_regs A  arr 536.4 slew 132.6

The second was the clock gates. When we first gave each gate a buffer of its
own but hung those buffers directly on the tree nets, column 2's buffer
carried 42 loads and the delay stage in front of it 25. That stage took
42 ps instead of 17, and column 2's free-running registers moved from about
549 to 622 ps. So the fix is the same for both: no tap may load a tree net
directly.

Fix
---

``flow/top/clock_repair.tcl`` now does the following after the balance:

* Every gate whose registers come more than 10 ps late gets a BUFx8 tap on an
  earlier net of its own path, with a repeater every 70 um on the way to the
  gate. Three passes then measure each gated group against the mean of the
  free-running registers. A late group moves its tap one net up, and an early
  one gets BUFx6f stages in front of its tap.
* Each SRAM gets one BUFx12 tap for both clock pins, aimed at 50 ps ahead of
  the band and trimmed in the same way.
* Every tree net that feeds taps gets one BUFx16f beside its driver, and all
  of that net's taps hang below it.
* A balance stage is counted as 16.5 ps, which is the delay measured on the
  column chains. With 15 ps the groups overshot the target by up to 8 ps.
* Hold repair runs with the HB delay cells freed for that pass only, as in
  the tile's flow.

The stage added 126 gate taps with 28 repeaters, 14 SRAM taps with one
repeater, 16 splitters and 87 trim stages. It also printed the arrivals over
every band register and every tile::

   [INFO FLW-0947] Gate taps, pass 3: gated groups 518.1 to 552.7 ps against 542.7 ps, 2 taps changed.
   [INFO FLW-0948] Arrival, free: 5701, 543.8 to 575.2 ps, mean 557.2 ps.
   [INFO FLW-0948] Arrival, gated: 10334, 522.0 to 589.5 ps, mean 544.9 ps.
   [INFO FLW-0948] Arrival, tile: 8, 535.6 to 547.0 ps, mean 541.5 ps.
   [INFO FLW-0946] Arrival over band and tiles: 522.0 to 589.5 ps, spread 67.5 ps.
   [INFO RSZ-0046] Found 9281 endpoints with hold violations.
   [INFO RSZ-0032] Inserted 10037 hold buffers.
   [INFO FLW-0949] Hold buffers: 10037 cells, 1024.4 of 11703.5 um2 (8.75%).

Results
-------

==================================  ================  ================
after the tree (placement RC)       scripts of        this run
                                    top-008
==================================  ================  ================
tile insertion (Liberty, slow)      226.4 ps          226.4 ps
free-running band registers         535.7-719.9 ps    543.8-575.2 ps
gated band registers                513.3-691.4 ps    522.0-589.5 ps
tiles (pin plus insertion)          541.8-556.6 ps    535.6-547.0 ps
spread over band and tiles          206.6 ps          67.5 ps
latest arrival (limit 595 ps)       719.9 ps          589.5 ps
hold endpoints found                12,306            9,281
hold buffers                        14,844            10,037
hold buffer area (limit 10%)        9.24%, RSZ-0060   8.75%
setup WNS / TNS, both corners       -118.0 / -5943    -64.1 / -2284
worst hold slack, both corners      -158.4 ps         +6.6 ps
clock tree stage, wall time         22 min 17 s       16 min 50 s
==================================  ================  ================

The arrivals in the "before" column come from the same tree and balance
run by a session that stops before timing repair. The hold buffer area of the
"before" column was counted on its database in the same way as FLW-0949.

The worst setup endpoints are still clock-gate enables, because a gate on a
high tap sees its clock about 95 ps before its registers::

   record_column[1].fifo.buffer.head_gate.icg/ENA  -64.14 (VIOLATED)
   crossbar.queue[6].lane_queue.offer_gate.icg/ENA -57.41 (VIOLATED)
   feeder.free_slots[2][6]$_SDFF_PP0_/D            -45.27 (VIOLATED)

Hold before repair
------------------

On the tree of this run, rebuilt by a session that stops before repair,
9,292 endpoints had a hold slack under the 10 ps margin. Of these, 7,988
were scan inputs, and 5,935 of those already met hold, but with less than
10 ps to spare. A scan input fed
straight from its neighbour's output has almost no hold slack at the fast
corner even with matched clocks. Another 1,079 were data inputs, the worst
the request registers ``feeder.r1_coord`` at -91.9 ps.

Open
----

* The spread is 67.5 ps against the 60 ps target. Both of its ends are in
  one gated group, ``crossbar.queue[6].lane_queue.offer_gate``, whose
  registers run from 522.0 to 589.5 ps. Its 79 registers are spread over
  200 um, and the builder placed the leaf buffer of twelve of them about
  100 um away. The gated group of ``queue[5]`` (538.3 to 575.2 ps) has the
  same fault. In a trial session we moved the 28 gated leaf buffers that
  stood more than 20 um from the centre of their registers to that centre.
  The band then spread from 516.3 to 592.8 ps (76.5 ps), which is worse, so
  that change was not kept.
* The free-running registers ended 14.5 ps later than at the balance,
  because of the splitters' load. The gates are still trimmed against the
  mean from before the taps.
* The tile's own tree reaches its registers between 154.4 ps
  (``min_clock_tree_path``) and 226.4 ps. The figures above count every tile
  at its latest register, so the flat spread over all registers is larger.
  The flat check (``make checks-clock``) needs the final netlists and was not
  run.
* The script prints the slow corner only. The SRAM taps changed again in
  their third pass, so their final arrivals are not printed.
* Every one of the 10,037 hold buffers is an HB4xp67 (0.102 um2 each,
  against 0.073 um2 on average in the "before" column). We did not measure
  how much of the saving comes from the tree and how much from the HB cells.
* Most hold endpoints are scan inputs, and 5,935 of them were inside the
  margin only. Ordering each chain by clock arrival or a smaller margin would
  cut their buffers, but neither was tried.
* The tree was not routed in this run.
