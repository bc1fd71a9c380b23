Release 005: make signoff from an empty build folder, stopped at the top's global route gate
============================================================================================

What ran
--------

A clean clone of commit 74e4153 (the sequence guard, the slave's synchronizers
kept through ``hresetn``, the block mode of the floorplan check, the whole-net
grouping of the top's slew ECO and the new order of ``make signoff``) was made
in a new folder, with ``build`` linked to an empty folder and the locked limits
linked beside it. ``make signoff`` ran once, as one command, from 00:13 to
02:42 UTC (149 minutes). Its first 16 minutes ran beside a CI run (ci-022).

Steps, as ``make signoff`` printed them::

    step release-tile-cts: passed, 9 min
    step release-top-place: passed, 16 min
    step release-tile: passed, 58 min
    step release-tile-signoff: passed, 26 min
    step release-top: FAILED, 69 min
    step release-checks: FAILED, 4 min
    step release-checks-bad: passed, 4 min
    step release-throughput: FAILED, 0 min
    step release-top-signoff: FAILED, 11 min
    tau_tile: PASS
    tau_top: FAIL

The checks, the throughput run and the top's sign-off failed because the top
has no final database. ``make checks-bad`` passed on the inputs that exist
before routing (the tile's final files, the top's placement and its global
route).

=====================================  ===========  ==============================
stage (file times of the databases)    finished     wall time
=====================================  ===========  ==============================
tile synthesis to clock tree           00:23        9 min
top synthesis to placement             00:39        16 min (beside the tile)
tile route, ECO, final, views          01:22        58 min
top clock tree                         01:29        7 min (started after the tile's views)
tile sign-off (-j 3)                   01:49        26 min (beside the top)
top global route with repair           02:31        62 min, stopped at the gate
=====================================  ===========  ==============================

The top's clock tree now starts once the tile's views are written, while the
tile's sign-off runs beside it. In release-004 it waited 23 minutes for that
sign-off.

The tile
--------

``signoff run signoff/tau_tile.toml -j 3 --record``: SIGNOFF PASS, 27 passed
(``lock`` judged, since the locked limits lay beside the clone). Setup
+10.7 / +113.7 / +165.6 ps and hold +11.2 / +9.5 / +2.5 ps at SS / TT / FF,
15.08 mW, IR drop 0.35%, 46,764 cells placed (47,924 synthesized). This is the
fourth build of the same tile stages from an empty folder that signs off.

The top's global route
----------------------

The top's synthesis gave 79,724 cells (78,673 in release-004, before the
sequence guard). Placement met setup on its estimates (TNS 0) with a worst
hold of -0.3 ps. The clock tree stage ended at -26.5 ps TNS for setup.

The first global route ended with no overflow after 11 of its 15 extra
iterations. On its parasitics the top read -74.6 ps of setup and 24 pins over
the slew limit. The repairs then buffered 1,306 and later 400 wires over the
length limit (1,361 and 428 buffers) and repaired setup to 0.0 ps. Each
repair is routed incrementally, and an incremental route runs none of the
extra iterations, so the last one left 8 overflows::

    M2   ...  1 /  0 /  3
    M4   ...  1 /  0 /  3
    M6   ...  1 /  0 /  2
    Total 9945176  2550592  25.65%  3 /  0 /  8
    Gate to the detailed route: overflow 8, setup WNS 0.1 ps against -47.2 ps
    FLW-0940 global route leaves overflow 8 or setup below 5% of the period

The overflows lie at the east end around x 470 um, y 69 um, among the nets of
lane queue 6's entries and their clock gates. The sequence guard's cells are
placed between x 312 and 422 um, west of that spot.

Fix
---

Commit 3828d1d routes the whole design once more, with the extra iterations,
when the final incremental route leaves overflow, and the gate reads that
route's table. Its run is release-006.

Not checked
-----------

The slew fix of the top's ECO stage (every load of a net over the target
grouped behind the new buffers) did not run, since the stage was not reached.
