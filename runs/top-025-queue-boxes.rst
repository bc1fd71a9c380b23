Top 025: lane queue boxes two across and four high (not kept)
=============================================================

In top-024 the worst paths on global-route parasitics ran from one lane
queue's offer through the crossbar's grant into another queue's offer
enables, across eight boxes four across and two high. A placement from
top-023's synthesis tried the boxes two across and four high (each box
twice as wide and half as tall), which halves the number of boxes that a
westmost queue's words cross on their way east. The edge buffers, the stack
spacing and the rest of the flow stayed as committed. The change was a
trial patch of ``east_stage.tcl`` and is not in the flow.

Both placements were probed twice the same way, each time by a global route
of the placed database with five extra iterations, the flow's layer
adjustments and the clock nets left out. The first probe ends with the band
cut check on its guides. The second loads the placement's tile views and
times the route's parasitics with ideal clocks.

==============================================  ==============  ==============
figure                                          4 x 2 (top-023) 2 x 4
==============================================  ==============  ==============
setup WNS / TNS at placement (ps)               0.0 / 0.0       0.0 / 0.0
global route overflow, cut probe                477             3,904
global route overflow, timing probe             516             3,951
setup WNS / TNS on the probe's parasitics (ps)  -48.5 / -4,261  -54.2 / -3,928
band cut check, worst cut                       0.602 of free   0.679 of free
                                                tracks          tracks
worst cut against the router's capacity         0.945           1.021
==============================================  ==============  ==============

The wider boxes moved the overflow west, onto the column of bins at x 400 to
420 um (up to 452 a bin of 20 x 10 um below y 10 um), where the southern boxes
now meet column 3's macros over their full width. The probe's worst paths were
the grant paths in both, from the queues' ``offer_port`` registers (95 paths
under -20 ps on the committed placement). The arrangement was not kept.
