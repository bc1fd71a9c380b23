Release 011: make signoff on b6cb0e7 from an empty build folder
===============================================================

Commit b6cb0e7 changes three things in the top's ECO stage, all from
release-010's misses traced on its final database with sign-off's SS
parasitics: the clock ECO's ceiling is 585 ps (was 589 ps), each plan of the
cell ECO gives BUFx16f to the clock buffer above leaves whose latest register
reads past 588 ps, and the second round sizes setup paths to 25 ps (the first
stays at 10 ps). The skew target is 88 ps again. ``make signoff`` ran once on a
clean clone with an empty build folder, 22:36 UTC to 04:07 UTC (331 minutes),
beside a CI run (ci-028) for 15 of them.

The top's stages before the ECO did not repeat release-010's, although their
inputs are the same: the global route gate read setup +0.5 ps (release-010:
+0.9 ps), and the clock plan read the band's registers from 497.6 to 589.8 ps
(release-010: 500.2 to 595.1 ps). The tile placed 46,777 cells (release-010:
46,772). The cause was not traced.

Results
-------

The tile gave SIGNOFF PASS (27 passed): setup +10.4 / +113.8 / +166.5 ps,
hold +10.4 / +9.0 / +2.6 ps at SS / TT / FF.

The top gave SIGNOFF FAIL with 28 passed. Its one failed group, slack,
failed only on the pending row that the commit still carried from
release-010::

    fail pending/*: nothing fails under the pending row tau_top:slack: remove the row

Every timing item itself passed: setup +11.0 / +143.8 / +208.6 ps and hold
+23.6 / +14.0 / +5.0 ps at SS / TT / FF, equivalence, clocks, port budgets,
DRC, LVS and IR (0.83%) included; 103,746 placed cells, 281.2 mW. The row was
removed in the next commit, and sign-off's slack group alone was run again on
release-011's database with the corrected row file
(``signoff run signoff/tau_top.toml --only slack``, own output folder):
PASS, 36 of 36 items (setup +11.0 ps,
hold +5.0 ps). That is a rerun of one group, not a whole sign-off.

Own checks: nine of ten passed, the gate check included (121 gates). The
flat clock check failed on its latest arrival at the slow corner::

    FAIL insertion delay slow: latest 598.9 ps over 74881 registers, 52456 of them in 8 block instances (latest 577.3 ps), limit 595 ps
    PASS clock skew slow: 96.8 ps from 502.2 to 598.9 ps, limit 100 ps
    PASS setup slow: WNS +11.0 ps, TNS 0.0 ps
    PASS hold slow: WNS +12.8 ps, TNS 0.0 ps
    PASS insertion delay fast: latest 407.3 ps over 74881 registers, 52456 of them in 8 block instances (latest 407.3 ps), limit 595 ps
    PASS clock skew fast: 85.9 ps from 321.5 to 407.3 ps, limit 100 ps

Throughput (100%, 100%, 26 cycles) and checks-bad passed.

Why the late leaves came later
------------------------------

The first round's plan sized the two buffers that its rule names::

    [INFO FLW-1017] clock_eco_1168139: a leaf below it reads 589.3 ps; sized from BUFx8_ASAP7_75t_L to BUFx16f_ASAP7_75t_L.
    [INFO FLW-1017] clkbuf_4_14__f_clock_column_2_net_regs: a leaf below it reads 589.8 ps; sized from BUFx12_ASAP7_75t_L to BUFx16f_ASAP7_75t_L.

After that round's route the second plan read 598.4 ps below the same buffer
(FLW-1016, already BUFx16f). On the final database with sign-off's SS
parasitics the column-2 buffer sits at (425.7, 52.9) um, 3.1 um east of where
release-010 had its BUFx12, and its 17-leaf net, routed again by the ECO
route, takes 23.7 ps from its driver to its leaves with 79.7 ps of slew
(release-010: 12.9 ps and 60.2 ps). The stronger buffer gained 12 ps at its
output, and the new wire took it back; the leaves below read 595.4 ps at
their drivers and 598.9 ps at their registers. The trial behind the
rule swapped the master on release-010's routed net and so did not see a
new route. The ECO's sizing of a clock buffer therefore moves and reroutes
its net, which the rule did not allow for; a leaf net late from the tree
itself needs the tree stage (a parent of 17 leaves with 60 ps of slew) or a
sizing that keeps the buffer's place and route.

The setup margin of the second round held: its plan sized 60 cells to
+25.1 ps, the route took that to -14.2 ps, and the swaps after it left
+11.0 ps, which the flat check read too.
