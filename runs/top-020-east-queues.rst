Top 020: lane queues east of the macro row, stacked by bit
===========================================================

Two placements from an empty build folder on the synthesis of this change
(Yosys on one thread; the two runs' netlists differ only in the source paths
of their attributes), both with the edge buffers in stacks and the lane
queues in eight boxes between column 3's macro group and the edge buffers,
four across and two high. Within a box each bit's output register and its
entries form one stack, and the queue's control registers follow. Each
column's reset copy is held above its macro group during global placement.
The two runs differ in the gaps after the stacks:

=============================================  ===============  ===============
figure                                         edge 1.5,        edge 2.0,
                                               queues 1.2       queues 1.0
=============================================  ===============  ===============
edge buffers from x (um)                       523.6            514.4
setup WNS / TNS at placement (ps)              -18.9 / -85.8    -11.4 / -20.3
global route overflow, probe                   67,781           1,271
total wire length, probe (um)                  1,873,373        1,563,628
band cut check, worst cut                      0.807 at x 525   0.656 at x 410
                                               (FAIL)           (PASS)
clock gates failing the gate check             not run          15 of 117
=============================================  ===============  ===============

The probe is a global route with five extra iterations on the placed
database, with the clock nets left out. With the unbuilt clock net of 14,225
pins in it, the router stopped on a vertical edge whose usage had wrapped
round (``GRT-0229 ... usage=65535 limit=3100``). With the narrower edge
buffers the overflow moved to their west side at x 520 to 525 um, so the
gaps of two register widths stay.

The run with the wider gaps (edge 2.0, queues 1.0) went on through the flow:

==================================================  ==============  ==============
figure                                              top-017         this run
==================================================  ==============  ==============
after the tree: setup WNS / TNS, slow (ps)          -60.8 / -1,417  -68.8 / -2,150
after the tree: hold WNS (ps), hold buffers         +8.8, 2.80%     +7.7, 3.92%
clock arrival over band and tiles (ps)                              513.3 to 562.4
global route overflow after five extra iterations   213,393         3,381
setup WNS / TNS on its parasitics, before repair    -277.1 /        -129.0 /
                                                    -99,600         -79,599
==================================================  ==============  ==============

The remaining overflows lie in two places: between column 3's macro group and
the westmost queue boxes (x 400 to 420 um, 231 to 280 a bin below y 40 um),
where the group's pins and quad 3's request registers meet the boxes that
start 3.3 um east of the macros, and inside the queue boxes of lanes 1 and 2
(x 440 to 480 um). The gate check failed on all twelve entry gates of lane 3
and one of lane 7, whose band valid registers the placer left 110 to 126 um
from them, and on the register span of two column 1 FIFO gates (50.6 and
50.9 um). Column 0's FIFO gates passed with the reset copy above its group.
