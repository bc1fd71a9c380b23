release-002: ``make signoff`` on the signed-off tile
=====================================================

``make signoff`` ran again from start to end, in a clean clone of ``eb5d7a9``
whose ``build/`` link pointed at the build folder of tile-012 and top-010, as
in release-001. The tile's stages were up to date with the inputs of
tile-012; the top's layout stages are those of top-010, and its GDS merge
took in the tile's GDS of tile-012:

=====================  =========================================  ========
step                   what ran                                   result
=====================  =========================================  ========
release-tile           nothing to redo; the tile's picture         passed
release-tile-signoff   ``signoff run signoff/tau_tile.toml -j 8    passed
                       --record``
release-top            the top's GDS merge with the tile's GDS     passed
                       (44 s), the top's picture
release-top-signoff    ``signoff run signoff/tau_top.toml -j 12    passed
                       --record``, beside the two steps below
release-checks         ``make checks``                             FAILED
release-checks-bad     ``make checks-bad``                         passed
=====================  =========================================  ========

A rebuild from an empty build folder by the same command was not run (see
release-001).

Verdicts
--------

::

   step release-tile: passed
   step release-tile-signoff: passed
   step release-top: passed
   step release-checks: FAILED
   step release-checks-bad: passed
   step release-top-signoff: passed
   5 steps passed, 1 failed

   SIGNOFF PASS tau_tile: 26 passed; not applicable: frozen, macros, antenna, rebuilt, levels, goals, faults, record
   SIGNOFF OPEN tau_top (not signed off): 23 passed; open: routing, drc, lvs, slack, clocks, electrical; not applicable: frozen, antenna, rebuilt, faults, record

The command took 1 hour 57 minutes (23:36 to 01:33) and exits with an
error, since the flat clock and timing check fails. Both sign-off runs wrote
their figures to ``runs/signoff.csv``.

The tile's sign-off equals that of tile-012. The top's routed database is
still that of top-010, timed now with the tile's views of tile-012.

The top
-------

The top's ``levels`` check now passes, since the tile's own sign-off does.
Every other figure equals release-001 but two: setup at SS misses at 845
endpoints (840 in release-001, 33.27 ns in all against 33.08), and the
workload power reads 266.3 mW (266.4). The DRC deck again found 29 markers
in its 331 windows, the router's report 276, the metal trace 33 shorts, all
over the record macro ``u_rec3_2``; clock slew 239.1 ps at TT on 110 pins;
hold -57 ps at FF on 136 endpoints.

Own checks
----------

``make checks`` ran its seven steps on the outputs of tile-012 and top-010;
six passed and the flat clock and timing check failed, so the step and with
it the command report a failure::

   PASS slvt share: 9062 of 46246 cells are SLVT (19.6%), limit 35%
   PASS hold buffers: 4102 cells named hold<n> take 394.0 of 6675.6 um2 (5.90%), limit 8%
   PASS slvt share: 7781 of 70563 cells are SLVT (11.0%), limit 35%
   PASS hold buffers: 10037 cells named hold<n> take 1024.4 of 11703.5 um2 (8.75%), limit 10%
   FAIL insertion delay slow: latest 614.2 ps over 68491 registers, 68491 of them in 8 block instances (latest 614.2 ps), limit 595 ps
   FAIL clock skew slow: 138.3 ps from 475.9 to 614.2 ps, limit 100 ps
   FAIL setup slow: WNS -209.2 ps, TNS -29242.8 ps
   FAIL hold slow: WNS -12.4 ps, TNS -73.3 ps
   PASS insertion delay fast: latest 442.0 ps over 68491 registers, 68491 of them in 8 block instances (latest 442.0 ps), limit 595 ps
   FAIL clock skew fast: 129.8 ps from 312.2 to 442.0 ps, limit 100 ps
   PASS setup fast: WNS +26.4 ps, TNS 0.0 ps
   FAIL hold fast: WNS -57.2 ps, TNS -1772.7 ps
   6 passed, failed: checks-clock

Against release-001, the earliest register arrival of the flat tree moved
from 455.5 to 475.9 ps at the slow corner, and the flat skew fell from
158.7 to 138.3 ps at slow and from 133.9 to 129.8 ps at fast. The check
names no register for its earliest arrival, so that this is the tile's
``receiver.write_pointer[0]``, now behind a clock buffer of its own, was
not read from its report.
