# Fritzlar-TAU

Fritzlar-TAU is the texture address and LOD unit of a mobile GPU shader
cluster. It takes one request of 16 pixels per cycle, computes a level of
detail per 2x2 quad, wraps and scales the coordinates, finds the bilinear
taps, merges each quad's texel blocks into unique fetches with 40-bit
addresses, and sends them to eight texture L1 ports, with one filter record per
quad through four record FIFOs. It is built as an ASAP7 hard macro for 943 ps
at the slow corner (SS, 0.63 V, 100 C): eight copies of one hardened tile
(`tau_tile`) above a band of top-level logic (`tau_top`) with 14 two-port
128x64 SRAM macros.

The design is **not signed off** as a whole. The tile is: `signoff run
signoff/tau_tile.toml` gives SIGNOFF PASS on the routed tile of run tile-012,
whose last stage is a scripted cell ECO on the routed database. The top is
routed to GDS and has a full sign-off report, SIGNOFF OPEN, with every miss
listed in `signoff/pending` with its figure. `make signoff` ran as one
command before the tile's ECO (release-001) and after it (release-002). The RTL is
frozen at commit `cd3441a` (see the specification's introduction). The build
folder was empty at the start of runs tile-010 and top-010, so both levels
were rebuilt from synthesis by the make targets below.

![Routed tile: 136 x 91 um, M2 to M6, with the M5 and M6 power straps](runs/tile-012-routed.png)

The picture is the routed tile of run tile-012. The routed block of run
top-010 is in `runs/top-010-routed.png`.

## Targets and results

Figures come from the runs named beside them (`runs/runs.csv`, one record
each in `runs/`; sign-off figures in `runs/signoff.csv`, written by
`signoff run --record`). The SRAM figures rest on the macros' typical-only
abstract model, so they are estimates. Slack at the slow corner is setup, at
the fast corner hold.

| item | specification | measured | run |
|---|---|---|---|
| request rate, workload | at least 100% | 100% | bench-002, tile-010 |
| record rate, workload | at least 100% | 100% | bench-002, tile-010 |
| request to first fetch, worst tile | at most 28 cycles | 25 | bench-002, tile-010 |
| colliding port stream | measured only | 21% | bench-002 |
| coverage, lines and branches | 90% | 100% and 100%, both levels | bench-002, tile-010 |
| mutants caught, all / control | 26 of 30 / 14 of 20 | tile 28 / 19, top 29 / 18 | bench-002 |
| tile setup WNS / TNS, slow | 0 | -2.4 / -20.2 ps (flow's final report), +0.14 ps (sign-off, SS) | tile-012 |
| tile setup WNS, fast | 0 | +164.9 ps | tile-012 |
| tile hold WNS / TNS, fast | 0 | -0.7 / -1.7 ps (flow's final report); +0.3 ps at FF, +0.2 ps at TT (sign-off) | tile-012 |
| tile routing markers | 0 | 0 | tile-012 |
| tile DRC (36 of 140 windows), LVS (metal trace) | clean | 0 markers, pass | tile-012 |
| tile static IR drop | at most 1.5% | 0.31% fed at its M6 pins | tile-012 |
| tile power, workload, TT | measured only | 15.14 mW | tile-012 |
| tile cells | about 24,000 | 34,531 synthesized, 46,236 final | rtl-001, tile-012 |
| tile utilization | 52% | 51.7% placed, 56.7% final (sign-off) | tile-010, tile-012 |
| tile clock skew / insertion, slow | 100 ps / at most 595 ps | 39.1 ps (sign-off, SS) / 245.0 ps (flow) | tile-012 |
| tile clock slew, TT | at most 60 ps | 29.9 ps | tile-012 |
| tile SLVT share | at most 35% | 19.6% | tile-012 |
| tile hold buffers, share of cell area | under 8% | 5.90% | tile-012 |
| top's own cells | about 16,000 | 40,636 synthesized, 70,563 final | rtl-001, top-010 |
| top setup WNS / TNS, slow | 0 | -209.2 / -33,023 ps (flow); -209 ps, 845 endpoints at SS, -45 ps, 5 endpoints at TT (sign-off) | top-010, release-002 |
| top setup WNS, fast | 0 | +20.5 ps (sign-off, FF) | release-002 |
| top hold WNS, fast | 0 | -57.2 ps (flow); -57 ps, 136 endpoints at FF, -12 ps, 4 endpoints at SS (sign-off) | top-010, release-002 |
| top routing markers | 0 | 267 (flow), 276 (sign-off), all over one record macro | top-010, release-002 |
| top global route overflow | 0 | 881 | top-010 |
| top DRC (331 of 1,652 windows), LVS (metal trace) | clean | 29 markers, all over one record macro; 33 shorts | release-001, release-002 |
| top hold buffers, share of cell area | under 10% | 8.75% (10,037 cells) | top-010 |
| top SLVT share | at most 35% | 11.0% | top-010 |
| top slew, SS | at most 320 ps | 270 pins over, worst 872 ps | release-002 |
| top clock slew, TT / port skew, SS | at most 60 ps / 47.2 ps | 239.1 ps, 110 of 16,355 clock pins over / 37.0 ps | release-002 |
| top static IR drop / power, workload, TT | at most 1.5% / measured only | 1.32% / 266.3 mW, 231.0 mW of it in the macros (each tile at its own 15.14 mW, the SRAMs by estimate) | release-002 |
| flat clock, all registers, slow | skew 100 ps, insertion at most 595 ps | skew 138.3 ps, insertion 614.2 ps | release-002 |
| flat clock, all registers, fast | skew 100 ps, insertion at most 595 ps | skew 129.8 ps, insertion 442.0 ps | release-002 |
| flat timing, both levels | 0 | setup -209.2 ps, hold -12.4 ps (slow); setup +26.4 ps, hold -57.2 ps (fast) | release-002 |
| scan chains, shift through the final netlists | all | tile 4 of 4, top 17 of 17 (68,811 flops) | release-002 |
| channels between tiles | at most 10 um | 9.99 and 9.98 um | top-010 |
| reserved M7 tracks used | 0 | 0 of 13,575 M7 shapes, routed | top-010 |
| block outline | about 450 x 226 um | 586.27 x 271.35 um | top-005 |
| full sign-off | SIGNOFF PASS | tile PASS; top OPEN (routing, drc, lvs, slack, clocks, electrical) | release-002 |

## Documents

| document | contents |
|---|---|
| [doc/specification.rst](doc/specification.rst) | formats, tables, lanes, pipeline and sizes |
| [doc/interface.rst](doc/interface.rst) | ports, registers, AHB-Lite map, ordering and reset outcomes |
| [doc/floorplan.rst](doc/floorplan.rst) | floorplan, clocking, layers and power, with the derived sizes |
| [doc/design_review.rst](doc/design_review.rst) | review findings, fixes and covering runs |
| [runs/](runs/) | the run table (`runs.csv`) and a record of each run that decided something |

## Tools

The project needs the installed `signoff` command, which is the sign-off of
record, OpenROAD-flow-scripts with OpenROAD and Yosys (with `read_slang`),
Verilator 5, Icarus Verilog, and Python 3 with pytest. Only the ASAP7 kit of
the flow is used.

## Building and testing

`build/` holds every result and is rebuilt from the checkout.

| command | what it does |
|---|---|
| `make test` | the test command: model tests, lock, signoff's design, bench, coverage and mutant checks of the top and design, bench and coverage of the tile, the four-state run, the tile's flow through global placement with the floorplan check and early sign-off, and early sign-off of the top |
| `make signoff` | rebuilds tile and top to GDS, runs the full sign-off of each level and every own check with its broken-input runs |
| `make cases` | regenerates the bench's vectors in `tests/cases/` from the reference model |
| `make bench` | builds the top-level testbench with Verilator and runs every run |
| `make tile-views`, `make top-gds` | each level to GDS, restarting from the stage whose inputs changed |
| `make checks`, `make checks-bad` | the own checks beside sign-off, and each on its broken input |
| `make help` | every target |

CI runs `.ci/run`, which installs make, rsync, gzip and pytest and then calls
`make test`.

## Own checks

These stand beside `signoff` and check what it leaves to the project. Each
has been seen to fail on a broken copy of its input (`make checks-bad`, runs
checks-007 and release-001 on the outputs of tile-010 and top-010, and
release-002 on those of tile-012 and top-010). The results below are those of
`make checks` within release-002.

| check | what it reads | result |
|---|---|---|
| floorplan, pins, layers, utilization of the tile | placed tile | pass, 51.7% (tile-010) |
| scan shift through every chain | final netlists | pass, tile 4 chains, top 17 chains of 68,811 flops (release-002) |
| SLVT share and hold-buffer area | final databases | pass, tile 19.6% and 5.90%, top 11.0% and 8.75% (release-002) |
| four-state simulation after reset | RTL in Icarus | pass, tile and top (release-002) |
| channels, crossings, tied inputs, reserved M7 tracks, macros | final top database | pass (release-002) |
| flat clock and timing over tiles and top, both corners | final netlists and SPEF | fail, see Open items (release-002) |

## Open items

The full list, with figures, is `signoff/pending`. In short:

- The tile is signed off with margins of a fraction of a ps (setup +0.14 ps
  at SS, hold +0.2 ps at TT; tile-012). Flat timing at the top reads hold
  inside a block a few ps worse than the block alone.
- The top's new clock tree (taps of their own for clock gates and SRAMs)
  brought the latest register to 614.2 ps and the flat skew to 158.7 ps at
  the slow corner (top-010), from 812.2 ps and 335.4 ps in top-009, and to
  138.3 ps with the tile of tile-012 (release-002), but both are still over
  their limits. Two lane-queue gate groups of the crossbar are spread
  over 200 um and set both ends. Setup misses by up to 209 ps at clock-gate
  enables, and hold by up to 57 ps on scan inputs of the latest group
  (top-010). Hold buffers take 8.75% of the cell area, under the 10% limit.
- The top's detailed route left 267 markers, all over one record macro of
  column 3. The full sign-off runs (release-001, release-002) found there 29 DRC markers in
  the deck's sample of windows and 33 shorts in the metal trace. The top also
  has 270 pins over the slew limit, and 110 clock pins over 60 ps of clock
  slew at TT, the worst in the lane queue of `crossbar.queue[6]` (release-002).
- The top's global route keeps its overflow over column 3's record macros.
  The cause and a pin order with a placement blockage that cut the horizontal
  overflow from 366 to 142 in a trial are in run top-011; the change restarts
  the top from its floorplan and is not in the flow yet.
- Both levels are well above the specification's cell estimates (rtl-001), so
  the tile and block outlines are larger than planned. The locked planned sizes
  are twice the estimates, and `signoff/pending` lists that too.
- `make signoff` ran as one command twice (release-001 on tile-010, release-002
  on tile-012), each in a clean clone whose build folder held the stage
  outputs with the same input hashes. It therefore redid only the sign-off
  runs, the top's GDS merge, the pictures and the own checks. A rebuild from
  an empty folder by the same command was not run: by the stage times of
  tile-010 and top-010 it takes about nine to ten hours on this machine.
  Every stage it calls was run from an empty build folder by its own make
  target in tile-010 and top-010, and the tile's ECO stage in tile-012.
- The top's routed database (top-010) was built and balanced on the tile's
  views of tile-010; its sign-off in release-002 reads those of tile-012.
