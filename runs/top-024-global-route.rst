Top 024: the committed flow through the tree and global route
==============================================================

The placement of top-023 (scripts of commit 869267c, tile views of tile-015's
second build) went on through the clock tree and the global-route stage of
the flow. The scan chains of that placement were also shifted in simulation.

Clock tree
----------

The tree stage took 15 minutes on 5 threads. Hold repair ended at +10.0 ps
of the flow's margin, with the 22 delay cells behind the ready pins placed
first::

    [INFO FLW-0946] Arrival over band and tiles: 501.6 to 591.6 ps, spread 89.9 ps.
    [INFO FLW-0953] 22 delay cells at registers behind the ready pins.
    [INFO FLW-0949] Hold buffers: 6406 cells, 653.3 of 16366.9 um2 (3.99%).

==================================================  ==============  ==============
figure, after the tree                              top-022         this run
==================================================  ==============  ==============
setup WNS / TNS, slow (ps)                          -5.7 / -6.7     -12.1 / -16.9
hold WNS, fast (ps)                                 +8.9            +8.1
hold buffers, share of the top's cell area          4.20%           3.99%
==================================================  ==============  ==============

The setup repair after the tree left two endpoints, both on the scan path
into ``u_tile_upper_2/scan_in[3]`` (-8.7 ps). The flow times the scan paths
at the functional period, since its SDC leaves ``scan_en`` free. Sign-off's
functional mode holds ``scan_en`` at 0, and its shift mode runs at 10 ns.

Scan shift
----------

``scripts/check_scan.py`` shifted all 17 chains of the placed netlist with
the new head flops, with tile-015's final tile netlist, in 13.6 minutes::

    check_scan tau_top: PASS

The final top netlist has not been shifted, since there is none yet.

Global route
------------

The flow's route with five extra iterations ended with 1,883 overflows
(808 on M2, 793 on M4, 249 on M6), and setup on its parasitics read
-117.6 ps, TNS -45.4 ns. Three probes on the tree's database (3 threads, the
flow's layer adjustments, ``estimate_parasitics -global_routing``) separate
the congestion from the timing:

================================  ==========  ==============  ===========
probe                             overflow    setup WNS (ps)  TNS (ns)
================================  ==========  ==============  ===========
no extra iteration                22,803      -33.2           -1.1
five extra iterations (the flow)  1,883       -117.6          -45.4
five, ``-resistance_aware``       1,836       -118.0          -43.5
================================  ==========  ==============  ===========

The extra iterations take the overflow off by detours, and the detours cost
85 ps. Of the 822 paths under -20 ps after five iterations, 678 start at a
lane queue's ``offer_valid`` and run through the crossbar's round-robin grant
into the fetch edge buffers' entries (372) and data (185) or back into the
queues' ``offer_word`` load enables (140). The grant of each port reads the
offers of all eight queues, which sit in eight boxes four across and two high,
and each queue's 64 offer bits take their enable from it. The worst::

    -118.0 crossbar.queue[1].lane_queue.offer_valid$_SDFFE_PP0N_/QN -> crossbar.queue[4].lane_queue.offer_word[10]$_DFFE_PN_/D

The overflow lies in x 400 to 480 um over the whole band height: x 400 to
420 um at the east face of ``u_rec3_2`` (56 to 127 a bin of 20 x 10 um),
and the lane queues' boxes from x 414 um on. Cell area over each 20 x 22 um
bin of the placed band shows where the room went. The east end carries
61 to 79% from x 420 um on, while the band west of x 340 um carries under
31%. The edge buffers, at 62 to 69% with two register widths between stacks,
route without overflow, and the lane queues' boxes, at one register width,
do not.

==============  =====================================================
band rows       cell area share of each 20 um column, x 0 to 560 um
==============  =====================================================
y 67 to 89 um   1 15 24 23 30 11 3 2 5 9 31 19 8 3 17 14 13 28 37 52
                51 59 54 51 53 57 57 55 55
y 44 to 67 um   0 11 15 26 31 9 0 1 1 6 28 38 16 4 21 14 28 47 53 61
                63 76 79 76 77 75 68 66 66
y 22 to 44 um   1 2 9 8 3 2 1 2 6 10 31 24 21 16 26 8 10 37 36 21 32
                61 64 62 62 67 70 67 67
y 0 to 22 um    0 0 1 3 4 3 1 2 2 3 11 13 5 8 6 1 0 15 11 0 19 66 69
                68 69 69 64 62 62
==============  =====================================================

The setup repair of the stage first fixed slew and long wires (1,218 buffers
in 1,184 nets), after which the incremental route read -177.4 ps on 929
endpoints. The repair on those parasitics moved between -37.9 and -78.2 ps
over 330 iterations without converging, and the stage was stopped 63 minutes
after it began. Detailed routing was not started: the overflow is far from
zero and setup misses by more than 5% of the period.

Next
----

The grant loop across the eight boxes, and the boxes' density, set both the
overflow and the timing. Boxes two across and four high overflowed more
(top-025). The lane queues need more room than the east end gives them at
one register width between stacks, while the band west of x 340 um is mostly
empty, and the grant loop may need a register of its own, which is an RTL
change with its own review.
