release-001: ``make signoff`` as one command
=============================================

``make signoff`` ran once, from start to end, in a clean clone of ``322768f``
whose ``build/`` link pointed at the build folder of tile-010 and top-010.
The stage stamps there carry the hashes of the same inputs, so the command
found every layout stage up to date and redid only what follows them:

=====================  =========================================  ========
step                   what ran                                   result
=====================  =========================================  ========
release-tile           nothing to redo; the tile's picture         passed
release-tile-signoff   ``signoff run signoff/tau_tile.toml -j 8    passed
                       --record``
release-top            the top's GDS merge with the tile's GDS     passed
                       (38 s), the top's picture
release-top-signoff    ``signoff run signoff/tau_top.toml -j 12    passed
                       --record``, beside the two steps below
release-checks         ``make checks``                             FAILED
release-checks-bad     ``make checks-bad``                         passed
=====================  =========================================  ========

A rebuild from an empty build folder by the same command was not run. By the
stage times of tile-010 and top-010 it takes about nine to ten hours on this
machine, most of it in the top's detailed routing (191 minutes) and its
sign-off.

Verdicts
--------

::

   step release-tile: passed
   step release-tile-signoff: passed
   step release-top: passed
   step release-checks: FAILED
   step release-checks-bad: passed
   step release-top-signoff: passed
   tau_tile: OPEN
   tau_top: OPEN
   5 steps passed, 1 failed

   SIGNOFF OPEN tau_tile (not signed off): 24 passed; open: slack, clocks
   SIGNOFF OPEN tau_top (not signed off): 22 passed; open: routing, drc, lvs, slack, clocks, electrical, levels

The command took 1 hour 53 minutes (20:33 to 22:27) and exits with an
error, since the flat clock and timing check fails. Both sign-off runs wrote
their figures to ``runs/signoff.csv`` (``--record``).

The tile's figures equal those of its own run in tile-010 (setup +0.4 ps at
SS, hold -4.8 ps at FF on three scan feedthrough ports, clock slew 64.7 ps
at TT on one pin, DRC 0, LVS pass). The top's run is the first full sign-off
report of the top.

The top
-------

=================================  ===========================================
item                               release-001 (top-010's layout)
=================================  ===========================================
setup, SS / TT / FF                -209 ps (840 endpoints) / -45 ps (5) / +20.5 ps
hold, SS / TT / FF                 -12 ps (4) / -37 ps (35) / -57 ps (136)
output setup, SS                   -109 ps on 17 ``rec_data`` ports
shift mode                         setup met; hold as in func mode
clock slew, TT                     239.1 ps on the worst of 110 clock pins over 60 ps
port skew, SS                      37.0 ps (clk, limit 47.2), 17.7 ps (hclk)
clock latency / skew, SS           509.9 ps mean, 98.7 ps
router's markers                   276, all at x 472.9 to 481.6 um, y 9.9 to 37.6 um
DRC, 331 of 1,652 windows          29 markers in 8 rules, all at x 478.3 to 481.5 um
LVS, metal trace                   33 shorts
slew, SS                           270 pins over 320 ps, worst 872 ps
static IR drop                     1.32% (9.3 mV)
power, workload, TT                266.4 mW, 231.1 mW of it in the macros
utilization                        73.0% of the core, macros included
=================================  ===========================================

Every DRC marker, every router marker and the LVS shorts lie over the record
macro ``u_rec3_2`` (x 472.9 to 481.3 um) and its east edge, where global
routing left its overflow (top-011)::

   fail rule/M6.S.2: 6 of 'Min. horizontal spacing between M6 : 40nm' at (481.38, 30.80) ...
   fail rule/V5.S.1-2-3: 5 of 'Min. spacing between V5 : 33nm' at (478.72, 20.78) ...
   note: the deck ran on 331 of the die's 1652 windows; --seed draws others
   note: 128614 markers lie in 15 rules that stock blocks break too, and are not judged

The worst setup path at SS runs from a register behind one lane queue's
clock gate to the enable of another queue's gate. The launching register
sees its clock at 581 ps, three tree levels below its gate; the capturing
gate sees its own at 344 ps after the edge, on its tap. The path itself
takes 851 ps through the crossbar's offer logic::

   0.3226 ^ clock_delay_3_24_out_taps/Y (BUFx16f_ASAP7_75t_SL)
   0.4070 ^ crossbar.queue[4].lane_queue.offer_gate.icg/GCLK (ICGx2_ASAP7_75t_R)
   0.5814 ^ crossbar.queue[4].lane_queue.offer_port[2]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_L)
   0.7669 ^ crossbar.queue[4].lane_queue.offer_port[2]$_DFF_P_/QN (SDFHx1_ASAP7_75t_L)
   ...      (ten gates: INV, OR5, NOR2, AO221, OR4, AO21, AND3, AND2, AND5, INV)
   1.4320 v crossbar.queue[2].lane_queue.offer_gate.icg/ENA (ICGx2_ASAP7_75t_R)
   1.2867 ^ crossbar.queue[2].lane_queue.offer_gate.icg/CLK (clock at 0.943 + 0.344)
   -0.2092   slack (VIOLATED)

So the enable of a gate closes one gated subtree earlier than the registers
that feed it. The launching register's clock pin also sees 152 ps of slew
at SS, the end of a 47.7 ps wire from its leaf buffer.

Own checks
----------

``make checks`` ran its seven steps; six passed and the flat clock and
timing check failed as in top-010, so the step and with it the command
report a failure::

   PASS slvt share: 8975 of 46232 cells are SLVT (19.4%), limit 35%
   PASS hold buffers: 4102 cells named hold<n> take 394.0 of 6674.7 um2 (5.90%), limit 8%
   PASS slvt share: 7781 of 70563 cells are SLVT (11.0%), limit 35%
   PASS hold buffers: 10037 cells named hold<n> take 1024.4 of 11703.5 um2 (8.75%), limit 10%
   FAIL insertion delay slow: latest 614.2 ps over 68491 registers, 68491 of them in 8 block instances (latest 614.2 ps), limit 595 ps
   FAIL clock skew slow: 158.7 ps from 455.5 to 614.2 ps, limit 100 ps
   FAIL setup slow: WNS -209.2 ps, TNS -29202.0 ps
   FAIL hold slow: WNS -12.4 ps, TNS -74.2 ps
   PASS insertion delay fast: latest 442.0 ps over 68491 registers, 68491 of them in 8 block instances (latest 442.0 ps), limit 595 ps
   FAIL clock skew fast: 133.9 ps from 308.1 to 442.0 ps, limit 100 ps
   FAIL hold fast: WNS -57.2 ps, TNS -1773.6 ps
   PASS reserved M7 tracks: 0 of 13575 M7 shapes on the 3054 reserved tracks
   6 passed, failed: checks-clock

The four-state runs of tile and top, the scan shift through the tile's 4 and
the top's 17 chains, and the top's floorplan check passed. ``make
checks-bad`` ran every own check on its broken input, and each failed with
the item that the fault touches::

   FAIL reserved M7 tracks: 1 of 13576 M7 shapes on the 3054 reserved tracks; 1 off: VDD strap on track 30
   every own check failed on its broken input
