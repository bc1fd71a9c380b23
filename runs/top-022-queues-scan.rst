Top 022: queue boxes against the macro row, scan head flops, ready delay cells
==============================================================================

Two placements on the synthesis and tile views of top-021, each with one
change against it.

Without the channel
-------------------

The lane queues' boxes start at the macro row again, 1.5 um wider each, with
the band valid registers still in the boxes and the reset copies beside the
macro groups. Global route on the placed database, with the clock nets left
out as in the other probes:

==================================  ==========  ==========  ==========
figure, at placement                top-020     top-021     this run
==================================  ==========  ==========  ==========
channel before the boxes (um)       0           6           0
band valid registers in the boxes   no          yes         yes
setup WNS / TNS (ps)                -11.4 /     -11.0 /     -16.8 /
                                    -20.3       -21.9       -31.6
global route overflow, probe        1,271       2,968       449
worst band cut, free tracks         0.656       0.634       0.605
worst band cut, router capacity     0.954       1.042       0.941
clock gates failing                 15          0           1
==================================  ==========  ==========  ==========

The overflow that is left, 449, lies at x 400 to 420 um over the whole band
height, with at most 67 in a bin of 20 x 10 um. The one gate that fails is
column 2's FIFO hold gate, whose 103 registers spread over 50.8 um, 0.8 um
beyond the span rule. With 20 extra iterations instead of five, the same
probe ended at 227 overflows, so the router is still reducing them there. The
channel is taken out of the flow again.

Scan head flops and ready delay cells
-------------------------------------

The second placement kept top-021's floorplan and changed two scripts. The
scan stitch now enters each core chain at the band flop of its strip nearest
to its ``scan_in`` pin, and that flop drives the lower tile's ``scan_in``, so
the tile's 176.6 ps setup at that pin is met from a register instead of the
port's 425 ps budget. Before the hold repair, the clock stage gives each
register that a ``fetch_ready`` or ``rec_ready`` pin reaches short of the hold
margin a delay cell at its own data pin (30 cells, the shortest of HB1 to HB4
that reaches the margin while setup stays positive), so that the hold repair
no longer puts its delay on the ready input ahead of the head multiplexers.

==================================================  ==============  ==============
figure                                              top-021         this run
==================================================  ==============  ==============
setup WNS / TNS at placement (ps)                   -11.0 / -21.9   0.0 / 0.0
after the tree: setup WNS / TNS, slow (ps)          -56.9 / -8,897  -5.7 / -6.7
after the tree: hold WNS (ps)                       +9.5            +8.9
hold buffers (share of cell area)                   4.21%           4.20%
clock arrival over band and tiles (ps)              487.3 to 551.1  486.3 to 547.5
global route overflow, probe                        2,968           3,048
==================================================  ==============  ==============

The chain file lists each head flop ahead of the tile segments, and every
chain is one flop longer, which the shift simulation reads from that file.
The shift simulation itself has not run on these chains, because it needs the
final netlist. This placement kept the 6 um channel, so its global route
still overflows as top-021's did, and the run was not taken past the tree.

The placed east half of the band without the channel, written by
``make top-band-picture`` from its placed database: edge buffer registers red
(records) and orange (fetches), lane queue registers blue, record column
registers magenta, other registers green, buffers cyan, other logic grey.

.. image:: top-022-east-placed.png

The committed flow
------------------

The scripts of commit 869267c, with neither the channel nor the old scan
chain entry, were placed as top-023 on the same synthesis and tile views:
setup 0.0 ps and TNS 0.0 at placement, a probe route of 477 overflows, the worst
band cut at 0.602 of its free tracks, and the same single gate 0.8 um over its
span. Its clock tree waits for the second tile build's routed views, so it
ran past the end of this record.
