top-010: the top routed on the new clock tree
=============================================

This run took the clock tree database of top-010 (``runs/top-010-clock-tree.rst``)
through ``make top-route``, ``make top-gds`` and ``make top-picture``, with
routing and the final steps on eight threads and all thirteen passes of
detailed routing that the configuration asks for (``DETAILED_ROUTE_END_ITERATION = 12``). The top's placement is
that of the same run, made by ``make top-place`` from an empty build folder,
and the tile is timed by its routed views of tile-010 from the final report
on.

The clock tree stage ran by ``make top-cts`` in a second checkout with the
same stage inputs, whose stage hashes matched, and its stage folder was copied into
the build folder, so that ``make top-route`` started from it.

Global route
------------

The route kept its overflow over column 3's record macros, as in top-008 and
in the baseline tree on the same placement (935)::

   Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
   M2             1384779        386547           27.91%             2 /  0 / 154
   M4             1657440        593093           35.78%             4 /  0 / 537
   M6             1265758        448931           35.47%             3 /  0 / 187
   Total          8784341       2091420           23.81%            10 /  1 / 881

   wns max -128.0
   tns max -14199.2
   worst slack min -64.1

Detailed route
--------------

==========  ==========  ==============
pass        markers     minutes
==========  ==========  ==============
0           30,670      22
1           5,595       21
2           4,110       12
3           493         13
4 to 10     385 to 347  3 to 9 each
11          325         about 35
12          267         about 20
==========  ==========  ==============

The router took 191 minutes. Two of its late passes spent most of their time
in one region on one thread. Every one of the 267 markers left lies over the
record macro ``u_rec3_2`` (x 472.7 to 481.6 um, y 9.9 to 37.6 um), half of
them shorts on M6, which is the only horizontal layer there. The cause and a
trial fix are in run top-011.

Final report
------------

The final report reads the extracted parasitics for each corner, with the
tile's routed views::

   wns max -209.2
   tns max -33022.9
   worst slack min -57.2

The worst setup paths end on the enables of the crossbar's lane-queue clock
gates (``crossbar.queue[2].lane_queue.offer_gate``, -209.2 ps), whose gate
sees its clock 238 ps before the launching register. The worst hold paths are
scan inputs of ``crossbar.queue[5]``, the gated group that the tree left
latest (-57.2 ps). The report's clock latency runs from 273.9 ps at an SRAM's
``rclk`` to 614.2 ps in ``crossbar.queue[5]``. It lists 287 pins over the
320 ps slew limit, the worst 872 ps, and one output at 25.8 fF against
23.0 fF.

Own checks
----------

``make checks`` ran on the final databases, its steps started side by side
by hand once the four-state run had passed::

   PASS chain total: 68811 flops on 17 chains, 68811 flops in the netlist
   PASS slvt share: 7781 of 70563 cells are SLVT (11.0%), limit 35%
   PASS hold buffers: 10037 cells named hold<n> take 1024.4 of 11703.5 um2 (8.75%), limit 10%
   PASS row channel: 4 channels from 9.99 to 9.99 um, limit 10 um
   PASS column channels: 6 channels from 9.98 to 9.98 um, limit 10 um
   PASS reserved M7 tracks: 0 of 13575 M7 shapes on the 3054 reserved tracks

The flat check reads both final netlists and every tile instance's
parasitics::

   FAIL insertion delay slow: latest 614.2 ps over 68491 registers, 68491 of them in 8 block instances (latest 614.2 ps), limit 595 ps
   FAIL clock skew slow: 158.7 ps from 455.5 to 614.2 ps, limit 100 ps
   FAIL setup slow: WNS -209.2 ps, TNS -29202.0 ps
   FAIL hold slow: WNS -12.4 ps, TNS -74.2 ps
   PASS insertion delay fast: latest 442.0 ps over 68491 registers, 68491 of them in 8 block instances (latest 442.0 ps), limit 595 ps
   FAIL clock skew fast: 133.9 ps from 308.1 to 442.0 ps, limit 100 ps
   PASS setup fast: WNS +25.8 ps, TNS 0.0 ps
   FAIL hold fast: WNS -57.2 ps, TNS -1773.6 ps

Against top-009 (812.2 ps and 335.4 ps at slow) the latest arrival came down
by 198 ps and the skew by half.

=============================  ================  ================
item                           top-009           top-010
=============================  ================  ================
setup WNS / TNS, slow (flow)   -379.5 / -55,727  -209.2 / -33,023
setup endpoints short, SS      950 (sign-off)    840 (sign-off)
hold endpoints short, FF       9,120 (sign-off)  136 (sign-off)
hold WNS, fast (flow)          -152.6            -57.2
routing markers                4,554 (3 passes)  267 (13 passes)
global route overflow          772               881
slew pins over 320 ps, SS      388 (sign-off)    270 (sign-off)
=============================  ================  ================

Sign-off
--------

``signoff run signoff/tau_top.toml -j 12 --record`` started on the final
database and GDS, with the tile's routed views of tile-010. Every check that
had reported 40 minutes in, the passing ones on one line::

   PASS  lock, design, size, bench, placement, structure, grid, crossings, equiv,
         coverage, macros, gatesim, parasitics, corners, power, rtl, mutants, ir
   OPEN  electrical   1 of 13 items passed
         fail slew/func/SS: 270 pins over; worst crossbar.queue[5].lane_queue.offer_word[37]$_DFF_P_/D 0.8717 ns (at most 0.32)
         fail capacitance/func/SS: 1 pins over; worst _66297_/Y 25.29 fF (at most 23.04)
   OPEN  slack        27 of 36 items passed
         fail setup/func/SS: -0.20924 ns (at least 0), crossbar.queue[4].lane_queue.offer_port[2]$_DFF_P_/QN to
              crossbar.queue[2].lane_queue.offer_gate.icg/ENA; 840 of 36803 endpoints miss
         fail output_setup/func/SS: -0.10872 ns (at least 0), record_column[1].fifo.buffer.data[161]$_SDFF_PP0_/QN to rec_data[353]
         fail setup/func/TT: -0.045418 ns (at least 0), rec_ready[0] to record_column[0].fifo.buffer.spare_gate.icg/ENA
         fail hold/func/FF: -0.05717 ns (at least 0), record_column[3].fifo.buffer.data[48]$_SDFF_PP0_/QN to
              crossbar.queue[5].lane_queue.offer_word[6]$_DFF_P_/SI; 136 of 36660 endpoints miss
   OPEN  lvs          6 of 7 items passed
         fail shorts: 33 shorts
   OPEN  routing      4 of 36 items passed
         fail rules/Cut_Short/V2: 1 ... net33707 and rec_data[74] at 481.005 35.829 um

``clocks``, ``drc`` and ``levels`` had not reported. The DRC
deck runs on 331 windows of 10 um, a fifth of the die, in parallel. It had
checked 36 of them, at about 2.6 minutes a window, so the run needed
about two more hours, and it was stopped there. The top still has
no DRC count, and ``runs/signoff.csv`` has no top figures from this run,
since ``--record`` writes them at the end.
