# Fritzlar-TAU

Fritzlar-TAU is the texture address and LOD unit of a mobile GPU shader
cluster. It takes one request of 16 pixels per cycle, computes a level of
detail per 2x2 quad, wraps and scales the coordinates, finds the bilinear
taps, merges each quad's texel blocks into unique fetches with 40-bit
addresses, and sends them to eight texture L1 ports, with one filter record per
quad through four record FIFOs. It is an ASAP7 hard macro for 943 ps at the
slow corner (SS, 0.63 V, 100 C): eight copies of one hardened tile
(`tau_tile`) above a band of top-level logic (`tau_top`) with 14 two-port
128x64 SRAM macros.

**Status.** The tile is signed off: `signoff run signoff/tau_tile.toml` gives
SIGNOFF PASS on the layout of tile-019, a rebuild from an empty build folder.
The block is **not signed off**. After the tile's cell ECO was added to the
top's flow (top-031), its sign-off leaves two items open: setup -12.6 ps at
the slow corner on 42 input paths into port registers, and port skew
51.1 ps against 47.2 ps at the slow corner. Hold, slew, routing, LVS and the
flat timing over both levels are met; the flat clock skew, 134.5 ps against
100 ps, is not. The figures below come from the commits that `runs/runs.csv`
names for each run: tile-019 from 7d2150d, top-030 from 5b0cf39, top-031 from
2879844.

![Routed block of top-031](runs/top-031-routed.png)

## Targets and results

The SRAM figures rest on the macros' typical-only model, so the block's
timing and power are estimates.

| item | specification | measured | run |
|---|---|---|---|
| request and record rate, workload | at least 100% each | 100%, 100% | top-030 (sign-off bench) |
| request to first fetch, worst tile | at most 28 cycles | 26 | top-030 (sign-off bench) |
| throughput on the final netlists | 100%, 100%, 28 cycles | 100%, 100%, 26 | top-031 (`make throughput`) |
| coverage, lines and branches | 90% | 100% and 100% | top-030 |
| mutants caught, all / control | 85% / 70% | top 96.7% / 95%, tile 96.7% / 95% | top-030, tile-019 |
| tile sign-off | SIGNOFF PASS | PASS, 27 checks | tile-019 |
| tile setup, SS / TT / FF | 0 | +10.5 / +111.8 / +163.9 ps | tile-019 |
| tile hold, SS / TT / FF | 0 | +11.0 / +9.5 / +2.4 ps | tile-019 |
| tile outline, utilization | at most 12,400 um2 | 136.08 x 90.72 um (12,345 um2), 56.6% | tile-019 |
| tile IR drop, power | 1.5%, measured | 0.33% VDD, 0.35% VSS, 15.09 mW | tile-019 |
| tile SLVT share, hold buffers | 35%, 8% | 19.2%, 6.38% | tile-019 |
| block sign-off | SIGNOFF PASS | open: slack (setup at SS), clocks (port skew) | top-031 |
| block setup, SS / TT / FF | 0 | -12.6 ps / met / met (top-030: -20.0 / +141.9 / +210.3 ps) | top-031 |
| block hold, SS / TT / FF | 0 | met at all three (top-030: -10.4 / -6.6 / -7.4 ps) | top-031 |
| block slew and capacitance | 320 ps, 23 fF | met (top-030: 10 pins over at SS, 14 at FF) | top-031 |
| block clock slew at TT, port skew at SS | 60 ps, 47.2 ps | met, 51.1 ps (top-030: 50.0 ps, 50.7 ps) | top-031, top-030 |
| block routing markers, DRC, LVS | clean | 0, clean (343 of 1,711 windows), pass | top-031 |
| block outline, utilization | at most 168,000 um2 | 586.27 x 284.85 um (167,000 um2), 72.6% | top-031 |
| block IR drop, power | 1.5%, measured | 0.98% VDD, 1.08% VSS; 280.7 mW with the eight tiles' own runs | top-031 |
| global route overflow, setup before detail route | 0, within 5% | 0, +0.8 ps | top-031 |
| flat clock over all registers, slow | 595 ps, skew 100 ps | 594.1 ps, skew 134.5 ps | top-031 (`make checks`) |
| flat setup / hold, slow and fast | 0 | +4.4 / +13.4 ps slow, +189.6 / +6.5 ps fast | top-031 (`make checks`) |

## Open items

Each open item is in `signoff/pending` with its figure and cause.

- Block setup at SS and port skew: the port registers of the feeder and of
  the record edge buffers see their clock 50 to 100 ps before the ports'
  reference once routed, since the tree is balanced on placement estimates
  (top-031). The fix is to move their clock towards the mean at the tree or by
  a clock ECO; it has not been made.
- Flat clock skew 134.5 ps: the tiles' clock feeds, balanced on placement
  estimates, arrive from 272.0 to 351.6 ps once routed (top-030); the band's
  registers spread over 111 ps.
- The tile's rebuilds do not repeat exactly: the clock tree stage connects
  the same pins in a different order on a few nets (tile-019). Both rebuilds
  signed off.
- `make signoff` has not yet run from an empty build folder as one command,
  so release 1.0 is not made. Stage by stage on this machine the tile took
  61 minutes to its views, and the top about 3 hours from synthesis to its
  GDS with the cell ECO, 46 minutes more for its sign-off (tile-019, top-030,
  top-031).

## Tools

The project needs the installed `signoff` command, which is the sign-off of
record, OpenROAD-flow-scripts with OpenROAD and Yosys (with `read_slang`),
Verilator 5, Icarus Verilog, KLayout with its Python module, and Python 3
with pytest. Only the ASAP7 kit of the flow is used.

## Building, testing and hand-off

`build/` holds every result and is rebuilt from the checkout.

| command | what it does |
|---|---|
| `make test` | the test command: model tests, lock, signoff's function checks of both levels and the top's mutants, the four-state run, the tile to placement with early sign-off, and the top's synthesis with early sign-off |
| `make signoff` | both levels to GDS, full sign-off of each, every own check and its broken input, and the throughput run |
| `make handoff` | GDS, LEF, Liberty per corner, netlist, SPEF per corner, SDC and pin order of tile and block, each read back |
| `make tile-views`, `make top-gds` | a level to its views or GDS, from the stage whose inputs changed |
| `make checks`, `make checks-bad` | the own checks beside sign-off, and each on its broken input |
| `make throughput` | the workload and latency runs on the final netlists of top and tiles |
| `make help` | every target |

CI runs `.ci/run`, which installs make, rsync, gzip and pytest and then calls
`make test`.

## Documents

| document | contents |
|---|---|
| [doc/specification.rst](doc/specification.rst) | formats, tables, lanes, edge stages, pipeline and sizes |
| [doc/interface.rst](doc/interface.rst) | ports, registers, AHB-Lite map, ordering and reset outcomes |
| [doc/floorplan.rst](doc/floorplan.rst) | floorplan, east end, clocking, layers and power |
| [doc/integration.rst](doc/integration.rst) | views, pins, power, clocks, budgets and scan for chip integration |
| [doc/design_review.rst](doc/design_review.rst) | review findings, fixes and covering runs |
| [runs/](runs/) | the run table and a record of each run that decided something |
