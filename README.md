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
SIGNOFF PASS on the routed tile of tile-018, a rebuild from an empty build
folder in a clean checkout on the committed flow. The block is **not signed
off**. Its last full sign-off (release-003, on top-012) read SIGNOFF FAIL.
The top's east side was then redesigned (rtl-002), and the east end's
registers are now placed as stacks, one per bit (top-019 to top-023). With
column 3's record macros at the east end the revised top's global route
overflowed 1,744 times after the tree (top-026). The committed floorplan puts
columns 2 and 3's macros on either side of the descriptor pair, which widens
the lane queues' boxes from 24.5 to 34.0 um. After the tree the global route
then overflows 31 times, and setup on its parasitics reads -49.9 ps before
repair, against -114.3 ps (top-027). The flow's global-route stage then
repaired it to -1.5 ps in 25 minutes (top-028), where it had not converged in
63 minutes before (top-024). Holding the record columns' gate enables beside
their gates, so that every clock gate meets its reach rule, gave 41 overflows
and -95.0 ps before repair on the same probe (top-029), worst again on the
crossbar's grant across the eight lane queues. The flow's global-route stage
repaired that to -2.4 ps with hold at +5.8 ps in 30 minutes. The revised top is not yet routed in detail. Every open item is in `signoff/pending` with
its best figure and cause. Each figure below names its run, and
`runs/runs.csv` gives the commit of each run.

![Routed block of top-012, before the east side's revision](runs/top-012-routed.png)

## Targets and results

Figures come from the runs named beside them (`runs/runs.csv`, one record
each in `runs/`; sign-off figures in `runs/signoff.csv`). The SRAM figures
rest on the macros' typical-only model, so they are estimates.

| item | specification | measured | run |
|---|---|---|---|
| request rate, workload | at least 100% | 100% | rtl-002 |
| record rate, workload | at least 100% | 100% | rtl-002 |
| request to first fetch, worst tile | at most 28 cycles | 26 (lower tiles 24) | rtl-002 |
| coverage, lines and branches | 90% | 100% and 100% | rtl-002 |
| mutants caught, all / control | 26 of 30 / 14 of 20 | top 29 / 19, tile 28 / 19 | rtl-002, tile-018 |
| tile sign-off | SIGNOFF PASS | PASS, 27 checks passed | tile-018 |
| tile setup WNS, SS / TT / FF | 0 | +10.8 / +112.7 / +164.8 ps | tile-018 |
| tile hold WNS, SS / TT / FF | 0 | +10.5 / +9.1 / +2.8 ps | tile-018 |
| tile DRC, LVS, routing markers | clean | clean, pass, 0 | tile-018 |
| tile outline, utilization | at most 12,400 um2 | 136.08 x 90.72 um (12,345 um2), 56.5% | tile-018 |
| tile static IR drop, power | at most 1.5%, measured | 0.33% VDD, 0.35% VSS, 15.09 mW | tile-018 |
| tile SLVT share, hold buffers | at most 35%, under 8% | 19.2%, 6.36% | tile-018 |
| block outline | at most 168,000 um2 | 586.27 x 284.85 um (167,000 um2) | top-021 |
| top setup WNS / TNS, slow | 0 | -2.9 / -2.9 ps after the tree, -95.0 ps / -9.84 ns on global route before repair, -2.4 / -2.4 ps and hold +5.8 ps at the end of the flow's global-route stage | top-029 |
| top global route overflow | 0 | 41 after the tree (31 in top-027, 1,744 with column 3's macros at the east end) | top-029, top-027, top-026 |
| band, worst vertical cut at global route | at most 70% of free tracks | 53.9% at x 470 um | top-029 |
| top clock gates within 50 um, enables within 100 um | all | 117 of 117 (112 before the enables of columns 2 and 3 were held beside their gates) | top-029, top-027 |
| top's own cells, synthesized | at most 123,000 without buffers and ties | 78,091 with them | rtl-002 |
| block sign-off, last full run | SIGNOFF PASS | FAIL: setup -309 ps SS, hold -49 ps FF, 66 routing markers, 10 shorts | release-003 (top-012) |
| flat clock, all registers, slow | skew 100 ps, at most 595 ps | 179.4 ps, 652.9 ps | checks-008 (top-012) |
| throughput on final netlists: request, record, first fetch | 100%, 100%, at most 28 cycles | 100%, 100%, 25 on top-012's netlist (RTL before rtl-002) | throughput-001 |

## Open items

- The revised top must be routed. After the tree its global route overflows
  41 times on the committed flow (top-029; 31 in top-027), against 1,744
  with column 3's macros at the east end (top-026). The worst band cut needs
  53.9% of its free tracks, but 22 cuts in the lane queues' boxes stay above
  70% of the router's capacity after its layer adjustments.
- The gate check also failed on top-026's placement, which had column 3's
  macros at the east end: column 1's held gate served registers over
  65.6 um. It passes on the committed flow (top-029).
- Setup on global-route parasitics reads -95.0 ps before repair on the
  committed flow (top-029) and -49.9 ps without the held gate enables
  (top-027), whose global-route stage ended at -1.5 ps (top-028). The worst
  paths run from one lane queue's offer through the crossbar's round-robin
  grant into another queue's registers or the fetch edge buffers, a loop
  across all eight boxes. A registered grant would cut the loop; it is an
  RTL change and has not been made.
- Setup, hold, slew, clock slew, port skew, routing markers, DRC, LVS and the
  flat clock and timing of the block stay open until the top is routed.
  Their last figures (top-012, release-003) are in `signoff/pending`.
- An incremental detailed route on the routed top stops with DRT-1231 in this
  installation (top-013), so the block has no post-route ECO stage.
- `make signoff` has not run from an empty build folder as one command, and
  its length is not known until the top routes.
- The scan shift simulation ran on the placed top's netlist with the new head
  flops (top-024), not yet on a final top netlist.
- The tile's worst hold at the fast corner is +2.8 ps, at the scan
  feedthrough port `ft_scan_out[0]`, where no delay cell kept setup above the
  ECO's 10 ps floor (tile-018). Hold at register inputs is +7.4 ps. Flat
  timing over both levels, which read hold inside a tile 4 to 6 ps worse in
  earlier runs, has not run on this tile.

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
| `make bench`, `make cases` | the top-level testbench's runs, and its vectors from the reference model |
| `make tile-views`, `make top-gds`, `make top-global-route` | a level to GDS, or the top to global route, from the stage whose inputs changed |
| `make checks`, `make checks-bad` | the own checks beside sign-off, and each on its broken input |
| `make throughput`, `make throughput-bad` | the workload and latency runs on the final netlists of top and tiles, and the check on its broken inputs |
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
| [runs/](runs/) | the run table and a record of each run that decided something, own checks included |
