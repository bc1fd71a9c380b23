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
The block is **not signed off**. Its first detailed route after the redesign
of its east side and floorplan (top-030) gives SIGNOFF FAIL, with setup
-20.0 ps and hold -10.4 ps at the slow corner, 10 to 14 slew pins, port skew
50.7 ps against 47.2 ps and one routing marker open; DRC and LVS pass. The
figures below come from the commits that `runs/runs.csv` names for each run:
tile-019 from 7d2150d, top-030 from 5b0cf39.

![Routed block of top-030](runs/top-030-routed.png)

## Targets and results

The SRAM figures rest on the macros' typical-only model, so the block's
timing and power are estimates.

| item | specification | measured | run |
|---|---|---|---|
| request and record rate, workload | at least 100% each | 100%, 100% | top-030 (sign-off bench) |
| request to first fetch, worst tile | at most 28 cycles | 26 | top-030 (sign-off bench) |
| throughput on the final netlists | 100%, 100%, 28 cycles | 100%, 100%, 26 | top-030 (`make throughput`) |
| coverage, lines and branches | 90% | 100% and 100% | top-030 |
| mutants caught, all / control | 85% / 70% | top 96.7% / 95%, tile 96.7% / 95% | top-030, tile-019 |
| tile sign-off | SIGNOFF PASS | PASS, 27 checks | tile-019 |
| tile setup, SS / TT / FF | 0 | +10.5 / +111.8 / +163.9 ps | tile-019 |
| tile hold, SS / TT / FF | 0 | +11.0 / +9.5 / +2.4 ps | tile-019 |
| tile outline, utilization | at most 12,400 um2 | 136.08 x 90.72 um (12,345 um2), 56.6% | tile-019 |
| tile IR drop, power | 1.5%, measured | 0.33% VDD, 0.35% VSS, 15.09 mW | tile-019 |
| tile SLVT share, hold buffers | 35%, 8% | 19.2%, 6.38% | tile-019 |
| block sign-off | SIGNOFF PASS | FAIL (20 passed; open: slack, electrical, clocks, routing) | top-030 |
| block setup, SS / TT / FF | 0 | -20.0 / +141.9 / +210.3 ps | top-030 |
| block hold, SS / TT / FF | 0 | -10.4 / -6.6 / -7.4 ps | top-030 |
| block slew and capacitance | 320 ps, 23 fF | 10 pins over at SS, 14 at FF; capacitance met | top-030 |
| block clock slew at TT, port skew at SS | 60 ps, 47.2 ps | 50.0 ps, 50.7 ps | top-030 |
| block routing markers, DRC, LVS | clean | 1 marker, clean, pass | top-030 |
| block outline, utilization | at most 168,000 um2 | 586.27 x 284.85 um (167,000 um2), 72.6% | top-030 |
| block IR drop, power | 1.5%, measured | 0.99% VDD, 1.09% VSS, 159.9 mW | top-030 |
| global route overflow, setup before detail route | 0, within 5% | 0, -15.3 ps | top-030 |
| flat clock over all registers, slow | 595 ps, skew 100 ps | 592.6 ps, skew 132.7 ps | top-030 (`make checks`) |
| flat setup / hold, slow | 0 | -20.0 / -39.4 ps | top-030 (`make checks`) |

## Open items

Each open item is in `signoff/pending` with its figure and cause.

- Block setup: the crossbar's round-robin grant, which runs across all
  eight lane queues, and `rec_ready` into the record edge buffers, whose
  registers see their clock 85 ps before the port's reference (top-030). A
  registered grant would cut the loop; it is an RTL change and has not been
  made.
- Block hold and flat hold: band registers fed from a lower tile's
  `fetch_data` pins. The flat check reads them about 29 ps worse than the
  block's timing through the tile's Liberty view.
- Flat clock skew 132.7 ps: the earliest registers are in `u_tile_upper_0`,
  the latest in the feeder and the lane queues; the tree is balanced on
  estimated wires and drifts apart once routed.
- Port skew at SS: 33 of 2,494 port registers are over, the worst
  `feeder.r1_coord[22]` of the feeder's first request stage, 50.7 ps before
  the mean.
- The top's ECO on top-030 swapped thresholds only. The tile's cell ECO
  (delay cells, slew buffers, its own route) has been added to the top's flow
  and has not yet run to a sign-off.
- The tile's rebuilds do not repeat exactly: the clock tree stage connects
  the same pins in a different order on a few nets (tile-019). Both rebuilds
  signed off.
- `make signoff` has not yet run from an empty build folder as one command.
  Run one stage at a time, the tile took 61 minutes to its views and the top
  about 2 hours to its GDS on this machine (tile-019, top-030).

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
