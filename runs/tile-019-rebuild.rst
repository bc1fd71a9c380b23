Tile 019: a second rebuild from an empty folder, on a new machine
=================================================================

The build folder was empty, as the machine had been replaced. ``make
tile-views`` ran in the checkout of commit 7d2150d, whose tile stages are
those of tile-018, with 4 threads up to placement and 8 from the clock tree
on. From the tile's clock tree on, the top's placement (5 threads) and a few
short OpenROAD sessions of 2 threads ran beside it. This layout is the tile of record from this run on.

Stage times
-----------

=====================  ========  ===========================================
stage                  finished  wall time
=====================  ========  ===========================================
synthesis              20:39     about 2 min
floorplan, placement   20:43     4 min
clock tree             20:46     3 min
global route           20:50     4 min
detailed route         21:19     29 min (the router alone 26.4 min)
ECO and its route      21:35     16 min
final, GDS, views      21:38     3 min
=====================  ========  ===========================================

From an empty folder to the views took 61 minutes (72 in tile-018).

ECO
---

The ECO's route ended on its first attempt with no violations::

    [INFO FLW-0982] 803 cells inserted.
    [INFO FLW-0987] 524 instances abut the 803 new cells; their 1531 signal pins' nets are routed again.
    [WARNING FLW-0972] ft_scan_out[0]: hold 2.6 ps, no delay cell keeps setup at 10 ps.

Sign-off
--------

``signoff run signoff/tau_tile.toml -j 3 --record`` gave::

    SIGNOFF PASS tau_tile: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults, record

======================================  =======================  =========================
figure                                  tile-018                 tile-019 (this run)
======================================  =======================  =========================
setup WNS, SS / TT / FF (ps)            +10.8 / +112.7 / +164.8  +10.5 / +111.8 / +163.9
hold WNS, SS / TT / FF (ps)             +10.5 / +9.1 / +2.8      +11.0 / +9.5 / +2.4
worst FF hold at a register input (ps)  +7.4                     +7.5
ECO delay cells                         777                      803
cells, cell area (um2)                  46,754, 6,705.9          46,790, 6,707.5
SLVT share, hold buffers                19.2%, 6.36%             19.2%, 6.38%
power at TT (mW)                        15.09                    15.09
static IR drop, VDD / VSS               0.33% / 0.35%            0.33% / 0.35%
clock slew at TT, port skew (ps)        33.5, 26.4               33.7, 25.6
mutants caught, all / control           28 of 30 / 19 of 20      29 of 30 / 19 of 20
======================================  =======================  =========================

The worst setup at SS is again the scan feedthrough output
(``up_scan_out[2]`` to ``ft_scan_out[2]``), and the worst hold at FF again
``up_scan_out[0]`` to ``ft_scan_out[0]``, now +2.4 ps.

What varies between the two rebuilds
------------------------------------

The thread counts of every stage were the same in both runs and are stage
inputs. The two layouts still differ: 803 against 777 ECO delay cells, and
a few tenths of a picosecond at each corner. tile-018's intermediate
databases were lost with the old machine, so the two runs could not be
compared stage by stage. Instead, synthesis, placement, the clock tree and
global route were run a second time on this machine in a clean clone of
5b0cf39 (the same tile stage hashes), and each stage's database was written
out as DEF and compared with this run's:

=====================  ============================================================
stage                  second run against the first
=====================  ============================================================
synthesis              the same netlist, byte for byte
placement              the same DEF, byte for byte, and the same timing report
clock tree             the same cells in the same places and the same summary;
                       on 2 nets (``delaynet_3_clk`` and ``net14457``, a hold
                       buffer's net) the pins are listed in another order
global route           the same cells in the same places; pins in another
                       order on 9 nets; the guides of 20 of the 46,318 nets
                       differ, those 9 among them (180 of the 573,667 lines
                       of ``route.guide``)
=====================  ============================================================

So the first stage whose result varies at a fixed thread count is the clock
tree and its repair. It connects the same pins to the same nets in a
different order, and the global route then differs on those nets and on 11
others. From there the detailed route and the ECO can diverge; the later
stages were not repeated. A remedy would be to reconnect each
net's pins in a fixed order (by name) at the end of every stage that edits
the netlist. It is not in the flow, since it changes the signed-off tile's
stages; the tile's margins and the two sign-offs stand as they are.

The margin that the rebuild kept at FF is +2.4 ps at the scan feedthrough
port and +7.5 ps at register inputs. Both rebuilds signed off; the port's
margin moved by 0.4 ps between them.

The SLVT share and hold-buffer area come from ``make checks-cells-tile``.

Hand-off views
--------------

``make build/handoff/tau_tile/readback.passed`` wrote the views from this
layout and read them back::

    setup, slow: read-back 10.5, flow 10.5, difference +0.0
    hold, fast: read-back 2.4, flow 2.4, difference +0.0
    Result: PASS

The layout is ``runs/tile-019-routed.png``, drawn by ``make tile-picture``.
