release-003: ``make signoff`` on tile-013 and top-012
=====================================================

``make signoff`` ran from start to end in the working copy of ``7a3a2c2``,
whose ``build/`` link pointed at the build folder of tile-013 and top-012.
The only change in the working copy was the message of the flat clock
check (``scripts/check_clock.tcl``), committed with this record. The tile's
and the top's layout stages were up to date with their inputs:

=====================  =========================================  ========
step                   what ran                                   result
=====================  =========================================  ========
release-tile           nothing to redo; the tile's picture         passed
release-tile-signoff   ``signoff run signoff/tau_tile.toml -j 8    passed
                       --record``
release-top            the top's GDS merge with the tile's GDS,    passed
                       the top's picture
release-top-signoff    ``signoff run signoff/tau_top.toml -j 12    FAILED
                       --record``, beside the two steps below
release-checks         ``make checks``                             FAILED
release-checks-bad     ``make checks-bad``                         passed
=====================  =========================================  ========

The command took 2 hours 15 minutes (08:26 to 10:41), beside trial runs of
the top's ECO (top-013), and exits with an error. A rebuild from an empty
build folder by the same command was not run: the stages of tile-013 and
top-012 were each built from an empty folder by their own make targets.

Verdicts
--------

::

   SIGNOFF PASS tau_tile: 26 passed; not applicable: frozen, macros, antenna, rebuilt, levels, goals, faults, record
   SIGNOFF FAIL tau_top (not signed off): 23 passed; failed: drc; open: routing, lvs, slack, clocks, electrical; not applicable: frozen, antenna, rebuilt, faults, record

The tile's figures equal those of tile-013. This is the first full
sign-off of the top's layout of top-012; the checks that ran alone in
top-012 (slack, clocks, electrical, routing) give the same figures here.

The top
-------

The ``drc`` check failed only on its pending row::

   FAIL  drc          3 of 4 items passed, 6523 s
           fail pending/*: nothing fails under the pending row tau_top:drc: remove the row
           note: the deck ran on 331 of the die's 1652 windows; --seed draws others
           note: 127973 markers lie in 14 rules that stock blocks break too, and are not judged

The deck's 331 windows found no judged marker, against 29 over the record
macro ``u_rec3_2`` on the layout of top-010 (release-002), and the row is
removed. The windows are a draw of a fifth of the die. Which of them cover
the router's markers at x = 479 to 481 um, y = 25 to 28 um was not read
out; the deck's unjudged markers include none there. Shorts between nets
are the metal trace's to find (below), not the deck's.

The metal trace found 10 shorts (33 in top-010)::

   fail shorts: 10 shorts: _01738_ to _01764_ to net34485 to net34915, _12068_ to net34913 to
        net35010 to net36219, net37692 to net39089, net34960 to net36227 to net37729 to net38705,
        net35028 to net37735 and 5 more

Each net of the five that the report names carries one of the router's
markers over column 3's record macros (``routing/violations.txt``).

Other figures of the top: static IR drop 1.01% (VDD) and 1.11% (VSS)
against 1.5% (1.32% on top-010); workload power 267.4 mW at TT;
utilization 73.1% with the macros (cell area 11,840.0 um2, macro area
102,694.0 um2, core 157,224.2 um2); 46,479 cells against the locked 48,000,
buffers and ties aside.

Own checks
----------

``make checks`` ran its seven steps on the outputs of tile-013 and top-012.
Six passed; the flat clock and timing step failed with the figures of
checks-008. Its message now counts the registers inside the tile instances
alone::

   FAIL insertion delay slow: latest 652.9 ps over 68491 registers, 52456 of them in 8 block instances (latest 591.4 ps), limit 595 ps
   FAIL clock skew slow: 179.4 ps from 473.5 to 652.9 ps, limit 100 ps
   FAIL setup slow: WNS -279.0 ps, TNS -25826.4 ps
   FAIL hold slow: WNS -35.0 ps, TNS -1624.6 ps
   PASS insertion delay fast: latest 472.9 ps over 68491 registers, 52456 of them in 8 block instances (latest 419.0 ps), limit 595 ps
   FAIL clock skew fast: 157.3 ps from 315.6 to 472.9 ps, limit 100 ps
   FAIL setup fast: WNS -81.2 ps, TNS -138.9 ps
   FAIL hold fast: WNS -49.0 ps, TNS -6732.7 ps

So the latest register at the slow corner is one of the top's own
(652.9 ps), and the latest inside a tile arrives at 591.4 ps, within the
595 ps limit.

``make checks-bad`` passed: every own check failed on its broken input::

   FAIL rec_valid: unknown in 11 of 1015 clk cycles, first at 4179 ps
   FAIL fetch_valid: unknown in 28 of 1677 clk cycles, first at 9831 ps
   FAIL chain 1: scan_in[1] to scan_out[1]: no chain of up to 3312 flops reproduces the shifted bits (file: 1639 flops)
   FAIL slvt share: 46584 of 46584 cells are SLVT (100.0%), limit 35%
   FAIL clock skew slow: 1024.2 ps from 205.2 to 1229.5 ps, limit 100 ps
   FAIL crossing alignment: 1400 up_X pins at the x of X above; 350 off: ...
   FAIL reserved M7 tracks: 1 of 13956 M7 shapes on the 3054 reserved tracks; 1 off: VDD strap on track 30
   every own check failed on its broken input
