Release 010: make signoff on d9a4be8 from an empty build folder
===============================================================

Commit d9a4be8 adds the clock gate split before the top's tree to
release-009's flow. ``make signoff`` ran once on a clean clone with an empty
build folder, 15:31 to 21:17 UTC (346 minutes, beside release-009 for its
first 198 minutes). The skew target of c5ca5ae is not in it.

The tile gave SIGNOFF PASS (27 passed). The clock gate split made four clones
in column 3's record FIFO at CTS::

    [INFO FLW-0933] record_column\[3\].fifo.held_gate.icg: 103 registers over 43.6 x 55.1 um, kept 19 over 18.1 x 9.5 um, clones 77 over 20.8 x 21.9 um, 7 over 12.7 x 18.4 um.
    [INFO FLW-0950] 4 clock gate clones for register spans over 40 um.

The global route gate passed (overflow 0, setup +0.9 ps). The top's sign-off
gave SIGNOFF FAIL with 28 passed, equivalence included, on one endpoint::

    fail setup/func/SS -0.00031 ns (at least 0), crossbar.queue[4].lane_queue.offer_port[0]$_DFFE_PN_/QN to fetch_edge[7].buffer.data[7]$_SDFFE_PP0P_/D; 1 of 49571 endpoints miss

Own checks: the gate check passed on the final top (121 gates), and the fast
corner's flat skew passed (76.4 ps). The flat check at the slow corner read
the same setup miss (-0.3 ps) and a latest arrival of 595.1 ps against
595 ps, at crossbar registers of column 3 and feeder registers. Throughput
(100%, 100%, 26 cycles) and checks-bad passed.

=====================================  ==============  ================
top                                    release-009     release-010
=====================================  ==============  ================
build                                  resumed         empty folder
sign-off                               PASS (29)       FAIL (28), setup
setup SS / TT / FF                     +9.9 / +137.7   -0.3 / +154.6
                                       / +212.2 ps     / +221.9 ps
hold SS / TT / FF                      +23.4 / +13.0   +23.3 / +13.4
                                       / +7.5 ps       / +8.0 ps
flat insertion, slow                   587.2 ps        595.1 ps
flat skew, slow / fast                 87.9, 100.5 ps  88.8, 76.4 ps
widest clock gate span                 55.1 um         30.6 um
placed cells                           103,982         103,714
=====================================  ==============  ================

Not checked
-----------

The paths behind the setup miss and the late crossbar registers were not
traced before the session ended.
