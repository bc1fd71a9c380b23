Release 009: make signoff on 92fca37, resumed from release-008's stages
=======================================================================

Commit 92fca37 changes the top's ECO stage after release-008, from the
causes found on release-008's final database below. A clean clone was given
a copy of release-008's build folder without its sign-off, check and release
logs, so make redid the top's ECO stage and everything after it, and both
levels' sign-off. ``make signoff`` ran once, 15:23 to 18:49 UTC (205
minutes), with release-010 running beside it from 15:31. This is not a run
from an empty build folder.

Causes in release-008
---------------------

Release-008's misses were traced on its final database with sign-off's SS
parasitics (``openroad`` sessions reading ``6_final.odb`` and
``parasitics/SS.spef``).

The worst slew pin, ``slew_eco_4968644/A`` at 422.6 ps, is the one load of
net ``_066520_``. The ECO had grouped the net's five loads behind that buffer
at their centre, 67.6 um east of the driver, and sized the driver from INVx1
to INVx4. The ECO route then took 199 um of wire to reach the buffer, 81 um
of it on M2 and M3. The other three pins are XOR inputs of net ``_010782_``,
driven by ``crossbar.band_data[377]`` (SDFHx1, QN) with three loads 52 um
away. The plan had left that net under its 280 ps target, and its route
grew to 134 um once a hold cell of the same round joined it.

The three clock pins over 60 ps at TT are sinks of
``clknet_leaf_351_clock_column_3_net_regs``, a BUFx8 with 20 sinks, which
read 74.8 ps at SS.

The latest registers of the flat check (610.4 ps) sat behind two stages that
the clock ECO had added for setup, planned to reach 585.8 ps. Over all 74
moved groups, the final arrivals came within 4.4 ps of the plan where a whole
leaf moved, and up to 24.5 ps later where sinks moved apart from their leaf
in the crowded east of the band::

    stages  sinks  from    planned  final   difference  first sink
    2       3      550.2   585.8    610.3   +24.5       crossbar.queue[3].lane_queue.offer_word[21]
    1       3      553.4   571.7    594.4   +22.7       crossbar.queue[6].lane_queue.offer_word[10]
    1       4      559.2   578.6    594.8   +16.2       crossbar.queue[6].lane_queue.offer_word[33]

The leaf ahead of the first group, ``clknet_leaf_348``, had 12 ps of wire
delay to the new stage and 57.9 ps of slew.

Changes
-------

- A second round of plan, route and threshold swaps follows the first cell
  ECO, on its routed result.
- A buffer group more than 40 um from its driver gets its buffer halfway
  between the two (``TOP_ECO_SLEW_REPEAT_REACH``).
- A clock leaf whose register clock pins read over 62 ps at the slow corner
  gets its driver sized up one step (``TOP_ECO_CLOCK_SIZE_SLEW``).
- Sinks that the clock ECO moves apart from their leaf have 25 ps less
  allowance (``TOP_CLOCK_SPLIT_ALLOWANCE_MARGIN``).

The first round placed 40 buffers halfway and sized one clock driver; the
clock plan moved 12 groups apart instead of 57. The second round planned 8
buffers, 9 delay cells, 4 driver sizings and 5 setup sizings. Both ECO routes
stopped once with DRT-1231 and routed clean at their second attempt.

Results
-------

The tile gave SIGNOFF PASS (27 passed), the top SIGNOFF PASS::

    SIGNOFF PASS tau_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

This is the first top sign-off on the RTL with the sequence guard and the
slave's reset mend. Own checks: throughput (100%, 100%, 26 cycles) and
checks-bad passed. ``make checks`` failed on two::

    FAIL clock skew fast: 100.5 ps from 315.6 to 416.0 ps, limit 100 ps
    FAIL gate record_column\[3\].fifo.held_gate.icg: 103 registers over 43.6 x 55.1 um ... (register span over 50.0 um)

The fast skew runs from the band's earliest registers
(``record_column[0].fifo.held_beat``, 499.3 ps slow) to ``u_tile_lower_3``'s
latest (581.7 ps slow). Band arrivals scale by 0.63 to the fast corner and
the tiles' by 0.72, so the slow target of 88 ps left 100.5 ps fast. Commit
c5ca5ae sets the target to 82 ps. The gate's span comes from placement and
is mended by the gate split of d9a4be8. Neither change has run yet.

================================  =========================  =========================
top                               release-008                release-009
================================  =========================  =========================
sign-off                          FAIL (27)                  PASS (29)
slew pins over 320 ps, SS         4                          0 (worst 279.8 ps)
clock slew at TT, worst           61.5 ps                    49.2 ps
setup SS / TT / FF                +9.2 / +138.2 / +211.5 ps  +9.9 / +137.7 / +212.2 ps
hold SS / TT / FF                 +23.3 / +13.1 / +7.7 ps    +23.4 / +13.0 / +7.5 ps
clock skew, port skew (sign-off)  106.4, 41.7 ps             84.1, 41.4 ps
flat insertion, slow              610.4 ps                   587.2 ps
flat skew, slow / fast            111.1, 100.2 ps            87.9, 100.5 ps
placed cells                      104,013                    103,982
================================  =========================  =========================

Not checked
-----------

The threshold-swap sessions of the ECO report a worst setup slack of
-1214.6 ps and -699.0 ps after their swaps, while the next session on the
applied swaps reads -22.2 ps and +11.8 ps. The cause was not traced; sign-off
reads +9.9 ps.
