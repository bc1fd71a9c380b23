Tile 018: a rebuild from an empty folder to SIGNOFF PASS
========================================================

The tile was rebuilt from an empty build folder in a clean checkout (commit
439986a for synthesis to detailed route, then the ECO route of commit b8fb971,
which changes no earlier stage's inputs), with 4 threads up to placement and
8 from the clock tree on. This layout is the tile of record.

ECO route and DRT-1231
----------------------

In tile-017 the ECO's incremental route stopped with DRT-1231 on the pins of
two registers that abutted new delay cells and whose nets kept their old
wires. Commit b8fb971 gives the ECO route two remedies:

* Before routing, the signal nets of every instance that abuts a new cell in
  its row lose their wires as well, not only the nets that the new cells
  touch.
* When the route still stops with DRT-1231, make collects the pins that the
  router names into ``5_route_eco_access.txt`` and starts the route again from
  the swapped database with those instances' nets unrouted too, up to three
  attempts.

In this run the first remedy was enough::

    [INFO FLW-0982] 777 cells inserted.
    [INFO FLW-0987] 498 instances abut the 777 new cells; their 1455 signal pins' nets are routed again.
    [INFO DRT-0199]   Number of violations = 0.

The route ended on its first attempt in about 16 minutes. The retry path
was not reached, so it has not run on a real stop. Its pattern was run once
on the two DRT-1231 lines of tile-017's log and gave both pin names.

Run
---

Detailed routing took 34.0 minutes on 8 threads and ended with no
violations. The tile went from an empty folder to its views in about 72
minutes of tool time (a pause for the ECO change lay between detailed route
and the ECO). The ECO's first look on extracted wires read setup -8.1 ps and
hold -10.1 ps. It swapped 34 port buffers and 31 cells, planned no wide-net
buffer, and inserted 777 delay cells at ports and register inputs. The last
swap pass left setup +10.4 ps and hold +2.8 ps.

``signoff run signoff/tau_tile.toml -j 6 --record`` in the checkout gave::

    SIGNOFF PASS tau_tile: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults, record

======================================  =======================  =========================
figure                                  tile-016                 tile-018 (this run)
======================================  =======================  =========================
setup WNS, SS / TT / FF (ps)            +10.3 / +108.9 / +161.5  +10.8 / +112.7 / +164.8
hold WNS, SS / TT / FF (ps)             +11.8 / +9.0 / +6.6      +10.5 / +9.1 / +2.8
worst FF hold at a register input (ps)  not recorded             +7.4
cells, cell area (um2)                  48,179, 6,812.1          46,754, 6,705.9
power at TT (mW)                        15.23                    15.09
static IR drop, VDD / VSS               0.31% / 0.51%            0.33% / 0.35%
SLVT share, hold buffers                18.7%, 6.59%             19.2%, 6.36%
clock skew, clock slew, port skew       not recorded             41.2 ps, 33.5 ps, 26.4 ps
mutants caught, all / control           28 of 30 / 19 of 20      28 of 30 / 19 of 20
======================================  =======================  =========================

The worst hold is an output port at the fast corner, ``up_scan_out[0]`` to
``ft_scan_out[0]`` (+2.8 ps). The ECO's plan found no delay cell for that
port that kept setup above its 10 ps floor::

    [WARNING FLW-0972] ft_scan_out[0]: hold 3.1 ps, no delay cell keeps setup at 10 ps.

Hold at register inputs is +7.4 ps at FF, close to the ECO's 8 ps target.
Flat timing at the top read hold inside a tile 4 to 6 ps worse than the tile
alone in earlier runs, so the scan feedthrough port is the one place where a
flat run could read below zero. It was not run, since the top is not routed.

Hand-off views
--------------

``make build/handoff/tau_tile/readback.passed`` wrote the tile's views from
this layout and read them back::

    Slack against the flow's final report (build/tile/logs/asap7/tau_tile/base/6_report.log), ps
      setup, slow: read-back 10.8, flow 10.1, difference +0.7
      hold, fast: read-back 2.8, flow 2.8, difference +0.0
    Result: PASS

The layout is ``runs/tile-018-routed.png``, drawn by ``make tile-picture``.
