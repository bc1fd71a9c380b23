tile-013: the tile rebuilt from an empty build folder
=====================================================

This run rebuilt the tile with ``make tile-views`` and ``make tile-picture``
from an empty build folder on a newly installed machine, at the commit of
tile-012 for every tile stage input. The stage hashes equal those of
tile-012, and the thread counts are the flow's (four up to placement, eight
from the clock tree on).

The rebuild did not repeat tile-010 and tile-012 exactly. The routed tile
differs from the one that tile-012's ECO stage started from, so the ECO took
other steps. No stage input changed, and neither the stage where the two
builds part nor the cause was looked for. A rebuild therefore
gives a tile of the same design and flow, with figures that can differ by a
few ps and a few cells.

Stages
------

=========================  ======================================  ========
stage                      result                                  minutes
=========================  ======================================  ========
synthesis to placement     45,659 cells after the tree              18
clock tree                 arrivals 222.2 to 262.6 ps (slow)        7.5
global route               -                                        15
detailed route             13,005 markers after pass 0, none after  90
                           pass 6
ECO, swaps                 15 port buffers to RVT, 9 hold cells     -
                           slower; setup +9.1 ps, hold -11.3 to
                           -3.3 ps at the fast corner
ECO, cells and route       6 delay cells at output ports, no        22
                           clock buffer; 17 markers, then none
ECO, swaps again           10 setup cells faster; setup -19.4 to    -
                           +9.1 ps
=========================  ======================================  ========

Detailed routing ran beside the top's clock tree and routing, so its time is
not comparable with tile-010's 81 minutes.

Result
------

=============================  ================  ================
final report                   tile-012          tile-013
=============================  ================  ================
setup WNS / TNS, slow          -2.4 / -20.2 ps   +9.7 / 0.0 ps
setup WNS, fast                +164.9 ps         +165.4 ps
hold WNS, slow                 +1.3 ps           +2.6 ps
hold WNS / TNS, fast           -0.7 / -1.7 ps    +1.4 / 0.0 ps
routing markers                0                 0
cells                          46,236            46,574
cell area                      6,675.2 um2       6,706.3 um2
hold buffers                   5.90% of area     5.93% of area
SLVT share                     19.6%             19.2%
clock arrival, slow            203.4 to 245.0    205.2 to 257.7 ps
=============================  ================  ================

Sign-off
--------

``signoff run signoff/tau_tile.toml -j 8 --record`` on the rebuilt tile took
26 minutes, beside the top's detailed routing::

   SIGNOFF PASS tau_tile: 26 passed; not applicable: frozen, macros, antenna, rebuilt, levels, goals, faults, record

=============================  ================  ================
sign-off                       tile-012          tile-013
=============================  ================  ================
setup, SS                      +0.14 ps          +11.5 ps
setup, TT / FF                 +106.2 / +164.9   +141.7 / +211.2 ps
hold, SS / TT / FF             +1.3 / +0.2 /     +2.6 / +2.1 /
                               +0.3 ps           +1.4 ps
clock slew, TT (limit 60)      29.9 ps           36.3 ps
port skew, SS (limit 47.2)     20.9 ps           24.5 ps
DRC deck, routing, LVS         clean             clean
static IR drop                 0.31%             0.34% (VDD), 0.37% (VSS)
power, workload, TT            15.14 mW          15.14 mW
=============================  ================  ================

The hold margins are still a few ps at each corner. The worst hold paths at
SS and TT are scan inputs of ``scale.rows_sum_value`` behind the feedthrough
registers, and at FF the quad data input ``quad_data[94]``.
