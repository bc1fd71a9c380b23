Release 013: make signoff on 4acebe9 from an empty build folder
===============================================================

Release-012 ran the same commit and stopped at the top's global route gate,
so ``make signoff`` ran again on a clean clone of 4acebe9 with an empty build
folder, from 07:16 UTC to 12:26 UTC (310 minutes), beside a CI run (ci-030)
for 13 of them.

The stages before the ECO again differed from the earlier runs of the same
inputs. The tile placed 46,770 cells. The top's global route gate read
setup -17.7 ps against -47.2 ps (release-011: +0.5 ps, release-012:
-70.7 ps), so the detailed route started. The clock plan then read the band's
registers at 499.5 to 581.6 ps and the tiles' at 460.9 to 574.6 ps, against
497.6 to 589.8 ps in release-011, and brought the skew from 120.7 to 85.7 ps::

    [INFO FLW-1002] after: band registers 499.5 to 581.6 ps (mean 547.7 over 22425), tiles' registers 496.0 to 574.6 ps; skew 85.7 ps; port registers 511.6 to 581.5 ps, 0 of 2497 outside the window.

No leaf read past 593 ps, so neither round of the cell ECO sized a clock
buffer (FLW-1018: 0 in both plans). The first round sized 48 cells on setup
paths, the second 24 to a margin of 25 ps.

Results
-------

The tile gave SIGNOFF PASS (27 passed) with 46,770 placed cells, setup
+10.8 / +114.1 / +166.6 ps and hold +12.2 / +10.9 / +2.5 ps at SS / TT / FF.

The top gave SIGNOFF PASS (29 passed) with 103,641 placed cells: setup
+2.8 / +155.8 / +225.0 ps and hold +25.2 / +14.7 / +7.9 ps at SS / TT / FF,
IR drop 0.82% (VDD) and 0.78% (VSS), 281.2 mW, worst clock slew at TT
39.9 ps, port skew at SS 33.9 ps, DRC and LVS clean. Sign-off wrote its
figures to ``runs/signoff.csv`` (``--record``).

Every own check passed (``make checks``, 10 of 10), the gate check included
(121 gates). The flat clock and timing over both levels read::

    PASS insertion delay slow: latest 582.4 ps over 74881 registers, 52456 of them in 8 block instances (latest 575.5 ps), limit 595 ps
    PASS clock skew slow: 84.2 ps from 498.2 to 582.4 ps, limit 100 ps
    PASS setup slow: WNS +2.8 ps, TNS 0.0 ps
    PASS hold slow: WNS +14.6 ps, TNS 0.0 ps
    PASS insertion delay fast: latest 411.1 ps over 74881 registers, 52456 of them in 8 block instances (latest 411.1 ps), limit 595 ps
    PASS clock skew fast: 95.8 ps from 315.3 to 411.1 ps, limit 100 ps
    PASS setup fast: WNS +218.7 ps, TNS 0.0 ps
    PASS hold fast: WNS +7.5 ps, TNS 0.0 ps

The broken inputs of ``make checks-bad`` all failed their checks as they
should. The throughput run on the final netlists gave 100% of requests and
records and 26 cycles to the first fetch.

=================================  ===========  ===========  ===========
Item                               release-011  release-012  release-013
=================================  ===========  ===========  ===========
global route gate, setup (ps)      +0.5         -70.7        -17.7
band registers before ECO (ps)     497.6-589.8  not reached  499.5-581.6
flat insertion, slow (ps)          598.9        not reached  582.4
flat skew, slow / fast (ps)        96.8 / 85.9  not reached  84.2 / 95.8
flat setup, slow (ps)              +11.0        not reached  +2.8
top sign-off                       FAIL (28)    not reached  PASS (29)
=================================  ===========  ===========  ===========

The fast corner's flat skew, 95.8 ps against 100 ps, and the slow corner's
flat setup, +2.8 ps, are the smallest margins of this run.

What this run does not show
---------------------------

The late-leaf rule did not act here, so this run does not test it. The
17-leaf BUFx12 of column 2 that set release-010's and release-011's latest
arrivals is still in the tree, and the margin on the flat insertion limit
depends on how the stages before the ECO come out.
