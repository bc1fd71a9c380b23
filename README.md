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
signoff/tau_tile.toml` gives SIGNOFF PASS on the routed tile of run tile-013,
rebuilt from an empty build folder, whose last stage is a scripted cell ECO
on the routed database. The top is routed to GDS and is not signed off. The
current flow, with a new east-edge pin order, a placement blockage over
column 3's record macros and a threshold-swap ECO stage, built the top of
run top-012 from an empty build folder on the tile of tile-013. Its full
sign-off report (`make signoff`, run release-003) reads SIGNOFF FAIL, and
every miss stands in `signoff/pending` with its figure: setup misses by
309 ps at SS, its detailed route left 66 markers, all over column 3's
record macros, and the metal trace finds 10 shorts. The RTL is frozen at commit
`cd3441a` (see the specification's introduction).

![Routed tile: 136 x 91 um, M2 to M6, with the M5 and M6 power straps](runs/tile-013-routed.png)

The picture is the routed tile of run tile-013. The routed block of run
top-012 is in `runs/top-012-routed.png`.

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
| tile setup WNS / TNS, slow | 0 | +9.7 / 0.0 ps (flow's final report), +11.5 ps (sign-off, SS) | tile-013 |
| tile setup WNS, fast | 0 | +165.4 ps (flow), +211.2 ps (sign-off, FF) | tile-013 |
| tile hold WNS / TNS, fast | 0 | +1.4 / 0.0 ps (flow's final report); +1.4 ps at FF, +2.1 ps at TT, +2.6 ps at SS (sign-off) | tile-013 |
| tile routing markers | 0 | 0 | tile-013 |
| tile DRC, LVS (metal trace) | clean | 0 markers, pass | tile-013 |
| tile static IR drop | at most 1.5% | 0.34% (VDD), 0.37% (VSS) fed at its M6 pins | tile-013 |
| tile power, workload, TT | measured only | 15.14 mW | tile-013 |
| tile cells | about 24,000 | 34,531 synthesized, 46,574 final | rtl-001, tile-013 |
| tile utilization | 52% | 51.7% placed (tile-010), 56.5% final (cell area 6,706.8 of 11,860 um2, sign-off) | tile-010, tile-013 |
| tile clock spread / insertion, slow | 100 ps / at most 595 ps | 52.5 ps (flow) / 257.7 ps (flow) | tile-013 |
| tile clock slew, TT / port skew, SS | at most 60 ps / 47.2 ps | 36.3 ps / 24.5 ps | tile-013 |
| tile SLVT share | at most 35% | 19.2% (flow) | tile-013 |
| tile hold buffers, share of cell area | under 8% | 5.93% (flow) | tile-013 |
| top's own cells | about 16,000 | 40,636 synthesized, 71,410 final | rtl-001, top-012 |
| top setup WNS / TNS, slow | 0 | -316.4 / -29,206 ps (flow); -309 ps, 599 endpoints at SS, -173 ps, 17 endpoints at TT (sign-off) | top-012, release-003 |
| top setup WNS, fast | 0 | -94 ps, 2 endpoints (sign-off, FF) | release-003 |
| top hold WNS, fast | 0 | -49.0 ps (flow); -49 ps, 386 endpoints at FF, -22 ps, 46 endpoints at TT, -5 ps, 1 endpoint at SS (sign-off) | top-012, release-003 |
| top routing markers | 0 | 66 (flow and sign-off), all over column 3's record macros | top-012, release-003 |
| top global route overflow | 0 | 616, 540 of them over column 3's record macros | top-012 |
| top DRC (331 of 1,652 windows), LVS (metal trace) | clean | 0 judged markers; 10 shorts, on nets with router markers over column 3's record macros (33 shorts on top-010) | release-003 |
| top utilization, macros included | measured only | 73.1% (cells 11,840.0 and macros 102,694.0 of 157,224.2 um2) | release-003 |
| top hold buffers, share of cell area | under 10% | 8.91% (10,333 cells) | top-012 |
| top SLVT share | at most 35% | 12.4% | top-012 |
| top slew, SS | at most 320 ps | 324 pins over, worst 764 ps; two outputs at up to 26.9 fF against 23.0 fF | release-003 |
| top clock slew, TT / port skew, SS | at most 60 ps / 47.2 ps | 341.4 ps, 122 of 16,355 clock pins over / 62.8 ps, 59 of 2,519 port registers over | release-003 |
| top static IR drop / power, workload, TT | at most 1.5% / measured only | 1.01% (VDD), 1.11% (VSS) / 267.4 mW (each tile at its own 15.14 mW, the SRAMs by estimate) | release-003 |
| flat clock, all registers, slow | skew 100 ps, insertion at most 595 ps | skew 179.4 ps, insertion 652.9 ps | checks-008 on top-012 |
| flat clock, all registers, fast | skew 100 ps, insertion at most 595 ps | skew 157.3 ps, insertion 472.9 ps | checks-008 on top-012 |
| flat timing, both levels | 0 | setup -279.0 ps, hold -35.0 ps (slow); setup -81.2 ps, hold -49.0 ps (fast) | checks-008 on top-012 |
| scan chains, shift through the final netlists | all | tile 4 of 4, top 17 of 17 (68,811 flops) | checks-008 |
| channels between tiles | at most 10 um | 9.99 and 9.98 um | checks-008 on top-012 |
| reserved M7 tracks used | 0 | 0 of 13,955 M7 shapes, routed | checks-008 on top-012 |
| block outline | about 450 x 226 um | 586.27 x 271.35 um | top-005 |
| full sign-off | SIGNOFF PASS | tile PASS (26 passed); top FAIL (23 passed; drc failed on its stale pending row, now removed; routing, lvs, slack, clocks, electrical open) | release-003 |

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
checks-007 and release-001 on the outputs of tile-010 and top-010,
release-002 on those of tile-012 and top-010, and release-003 on those of
tile-013 and top-012). The results below are those of `make checks` on the
outputs of tile-013 and top-012 (runs checks-008 and release-003, with the
same figures).

| check | what it reads | result |
|---|---|---|
| floorplan, pins, layers, utilization of the tile | placed tile | pass, 51.7% (tile-010) |
| scan shift through every chain | final netlists | pass, tile 4 chains, top 17 chains of 68,811 flops (checks-008) |
| SLVT share and hold-buffer area | final databases | pass, tile 19.2% and 5.93%, top 12.4% and 8.91% (checks-008) |
| four-state simulation after reset | RTL in Icarus | pass, tile and top (checks-008) |
| channels, crossings, tied inputs, reserved M7 tracks, macros | final top database | pass, channels 9.98 and 9.99 um, 0 of 13,955 M7 shapes on reserved tracks (checks-008) |
| flat clock and timing over tiles and top, both corners | final netlists and SPEF | fail, see Open items (checks-008, release-003) |

The flat clock check's message counted every register as one "in block
instances" up to checks-008, since it tested the clock pin's full name for a
slash. It now counts the registers whose name starts with a tile instance's
(release-003: 52,456 of 68,491, the latest at 591.4 ps at the slow corner).
The limits were always judged over all registers.

## Open items

The full list, with figures, is `signoff/pending`. In short:

- The tile is signed off with a few ps of hold margin at each corner (+1.4 ps
  at FF, +2.1 ps at TT; tile-013). A rebuild from an empty build folder on
  another machine did not repeat tile-012's routed tile exactly, so its
  figures move by a few ps and cells between builds. Flat timing at the top
  reads hold inside a block a few ps worse than the block alone.
- The top misses setup where a signal crosses the band. In top-012 the worst
  paths run from `rec_ready` on the east edge to the output-buffer clock
  gates of record columns 0 and 1, 480 um away (-316.4 ps), from one lane
  queue's offer to another queue's offer gate, and from `fetch_ready` to the
  lane queues' `port_ready` registers. Each gate whose registers are spread
  wide is tapped early, which costs its enable up to a further 230 ps. A
  split of such gates by location gave a wider clock spread and was not kept
  (top-012). Hold misses by up to 49 ps (flow) and the hold buffers take
  8.91% of the cell area (top-012), under the 10% limit.
- The flat clock over tiles and top exceeds its limits: latest register
  652.9 ps and skew 179.4 ps at the slow corner (checks-008 and release-003
  on top-012; 614.2 and 138.3 ps on top-010). The latest register is one of
  the top's own; the latest inside a tile arrives at 591.4 ps. The top's
  tree was balanced on views written from the tile's clock tree database
  (tile insertion 221.7 ps), not on the routed tile's.
- The top's detailed route left 66 markers in top-012, all over column 3's
  record macros, where M6 is the only horizontal layer (267 in top-010). The
  new pin order and the blockage over the macros took the global route's
  overflow from 881 to 616, but 540 of those overflows remain over that
  macro row. A wider spacing of column 3's macros, with room for their logic,
  was not tried. On top-012 the metal trace finds 10 shorts on nets with
  those markers, and the DRC deck no judged marker in its 331 windows
  (release-003).
- The top also has 324 pins over the slew limit at SS, worst 764 ps, 122
  clock pins over 60 ps of clock slew at TT, worst 341.4 ps in a lane
  queue's gated subtree, and a port skew of 62.8 ps at SS against 47.2 ps
  (release-003). The worst setup path spends 345 ps on one long net that
  global routing already shows (783 ps of slew on global-route parasitics);
  the top's global route step runs no repair on those parasitics.
- A repeater and clock-buffer ECO on the routed top (top-013,
  `runs/top-013-eco.diff`) could not be routed: the detailed router of this
  installation stops with DRT-1231 on a pin of a register in place, also
  when it takes up the unchanged routed top with no new cell. The ECO is not
  in the flow, and its effect on timing is unknown. On global-route
  parasitics, buffering every net over 80 um took the worst setup slack
  from -295.0 to -199.4 ps but the total from -17.9 to -30.3 ns, and the
  ECO's own choice of nets made both worse (top-013); neither was carried
  to a detailed route.
- Both levels are well above the specification's cell estimates (rtl-001), so
  the tile and block outlines are larger than planned. The locked planned sizes
  are twice the estimates, and `signoff/pending` lists that too.
- `make signoff` has not run from an empty build folder as one command. Each
  of its stages ran from an empty build folder by its own make target in
  tile-013 and top-012 (about 3 and 4.5 hours here, side by side), and the
  command itself ran on those cached stages in release-003 (2 hours 15
  minutes), as on earlier ones in release-001 and release-002.
