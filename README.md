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

**Status.** Release 1.0 is not made. On the current RTL both levels gave
SIGNOFF PASS in release-009 (commit 92fca37, `tau_tile` 27 checks, `tau_top`
29), a `make signoff` resumed from release-008's stages that redid the top's
ECO stage and everything after it; two own checks failed there, the flat
clock skew at the fast corner (100.5 ps against 100 ps) and the span of one
clock gate (55.1 um against 50 um). The next commit's `make signoff` from an
empty build folder, release-010 (d9a4be8, 346 minutes), passed both, the span
by the clock gate split, and the top's sign-off failed only on setup, -0.31 ps
at SS on one endpoint, with the flat check's latest arrival at 595.1 ps
against 595 ps. `signoff/pending` lists these. The skew target of c5ca5ae
has not yet run. The figures below come from the commits that
`runs/runs.csv` names for each run.

![Routed block of release-009](runs/release-009-routed.png)

## Targets and results

The SRAM figures rest on the macros' typical-only model, so the block's
timing and power are estimates.

| item | specification | measured | run |
|---|---|---|---|
| request and record rate, workload | at least 100% each | 100%, 100% | release-009 (sign-off bench) |
| request to first fetch, worst tile | at most 28 cycles | 26 | release-009 (sign-off bench) |
| throughput on the final netlists | 100%, 100%, 28 cycles | 100%, 100%, 26 | release-009 (`make throughput`) |
| coverage, lines and branches | 90% | 100% and 100% at both levels | release-009 |
| mutants caught, all / control | 85% / 70% | top 100% / 95%, tile 93.3% / 95% | release-009 |
| tile sign-off | SIGNOFF PASS | PASS, 27 checks | release-009 (tile of release-005) |
| tile setup, SS / TT / FF | 0 | +10.7 / +113.7 / +165.6 ps | release-009 |
| tile hold, SS / TT / FF | 0 | +11.2 / +9.5 / +2.5 ps | release-009 |
| tile cells | about 24,000 (estimate) | 46,764 placed, 47,924 synthesized: **missed** | release-005 |
| top's own cells | about 16,000 (estimate) | 103,982 placed, 79,702 synthesized: **missed** | release-009 |
| block cells placed | about 208,000 and 14 SRAMs | 478,094 (8 x 46,764 + 103,982) and 14 SRAMs: **missed** | release-009 |
| tile outline, utilization | at most 12,400 um2 | 136.08 x 90.72 um (12,345 um2), 56.6% | tile-019 |
| tile IR drop, power | 1.5%, measured | 0.33% VDD, 0.35% VSS, 15.09 mW | tile-019 |
| tile SLVT share, hold buffers | 35%, 8% | 19.2%, 6.38% | tile-019 |
| block sign-off | SIGNOFF PASS | PASS, 29 checks (release-008 FAIL, 4 slew pins and 3 clock pins) | release-009 |
| block setup, SS / TT / FF | 0 | +9.9 / +137.7 / +212.2 ps | release-009 |
| block hold, SS / TT / FF | 0 | +23.4 / +13.0 / +7.5 ps | release-009 |
| block slew and capacitance | 320 ps, 23 fF | 279.8 ps, 16.6 fF | release-009 |
| block clock slew at TT, port skew at SS | 60 ps, 47.2 ps | 49.2 ps, 41.4 ps | release-009 |
| block routing markers, DRC, LVS | clean | 0, clean, pass | release-009 |
| block outline, utilization | at most 168,000 um2 | 586.27 x 284.85 um (167,000 um2), 72.7% | release-009 |
| block IR drop, power | 1.5%, measured | 1.19% VDD, 0.78% VSS; 281.4 mW with the eight tiles' own runs | release-009 |
| global route overflow, setup before detail route | 0, within 5% | 0, +0.8 ps | top-031 |
| `make signoff` from an empty build folder | within about 6 hours | 346 minutes, beside another run for 198 of them | release-010 |
| flat clock over all registers, slow / fast | 595 ps, skew 100 ps | 587.2 / 416.0 ps, skew 87.9 / 100.5 ps: **fast skew missed** | release-009 (`make checks`) |
| flat setup / hold, slow and fast | 0 | +11.9 / +13.6 ps slow, +205.4 / +7.3 ps fast | release-009 (`make checks`) |
| clock gate register span, enable reach | about 50 um, 100 um | 30.6 um after the split (release-009: 55.1 um); enables within 63.7 um in release-009 | release-010 (`make checks`) |

## Open items

`signoff/pending` lists the misses of release-010.

- Release 1.0 needs one `make signoff` from an empty build folder with SIGNOFF
  PASS at both levels and every own check passing. release-010 missed setup
  by 0.31 ps at SS on `fetch_edge[7].buffer.data[7]` and the flat latest
  arrival by 0.1 ps, at column 3's crossbar and feeder registers; those
  paths were not traced.
- The flat clock skew at the fast corner read 100.5 ps in release-009 and
  76.4 ps in release-010. The skew target of c5ca5ae (82 ps at the slow
  corner, from release-009) has not yet run.
- The size is about twice the requirement's estimate in the tile and six
  times in the top (table above). It is listed as a miss and not reduced.
- The top's rebuild does not repeat top-033's placement: release-004 had the
  same cells in the same places as top-031 but the pins of 118 nets in
  another order, and the cause was not found.
- Every ECO route of the top stops once with DRT-1231 on a pin next to a new
  cell and routes clean at its second attempt (release-009: both rounds).
- The threshold-swap sessions of the top's ECO report worst setup slacks of
  -699 to -1215 ps after their swaps, while the next session on the applied
  swaps reads normal figures. The cause was not traced.
- `make top-unit` fails: the unit bench finds `rec_data` unknown after reset
  while `rec_valid` is 0. `make top-lint` fails on four Verilator warnings in
  the edge buffer and the transport register. Neither is part of `make test`.
- The testbench's sequence-number run repeats the stall-wait loop of
  `wait_until_stalled` (found by the duplicate check, not yet merged).
- Four mutants survive signoff's draws in release-009 (top 30 of 30 and 19
  of 20 caught, tile 28 of 30 and 19 of 20): the LOD unit's `scaled_valid`,
  a coordinate delay stage's valid, the clock gate of receiver entry 5 and a
  constant bit of the level offset's distance compare. They were argued
  equivalent in legal use by simulation, not proved.
- `flow/top/gate_split.tcl` keeps its own copy of the gate check's test for a
  register, so that the check does not share code with the flow it checks.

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
| `make signoff` | both levels to GDS, full sign-off of each, every own check and its broken input, and the throughput run (346 minutes from an empty folder in release-010) |
| `make handoff` | GDS, LEF, Liberty per corner, netlist, SPEF per corner, SDC and pin order of tile and block, each read back |
| `make tile-views`, `make top-gds` | a level to its views or GDS, from the stage whose inputs changed |
| `make checks`, `make checks-bad` | the ten own checks beside sign-off, and each on its broken input |
| `make throughput` | the workload and latency runs on the final netlists of top and tiles |
| `make help` | every target |

CI runs `.ci/run`, which installs make, rsync, gzip and pytest and then calls
`make test`.

## Scripts of earlier runs

These stay in `runs/` beside their records and are not part of the flow, the
build or CI: `tile-011-eco.diff` applies to d12702d, `top-011-congestion.diff`
to 53e0820 and `top-013-eco.diff` to 7a3a2c2. `release-004-probe.tcl` and
`release-004-elmore.py` read release-004's databases at 2617f32.

## Documents

| document | contents |
|---|---|
| [doc/specification.rst](doc/specification.rst) | formats, tables, lanes, edge stages, pipeline and sizes |
| [doc/interface.rst](doc/interface.rst) | ports, registers, AHB-Lite map, ordering and reset outcomes |
| [doc/floorplan.rst](doc/floorplan.rst) | floorplan, east end, clocking, layers and power |
| [doc/integration.rst](doc/integration.rst) | views, pins, power, clocks, budgets and scan for chip integration |
| [doc/design_review.rst](doc/design_review.rst) | review findings, fixes and covering runs |
| [runs/](runs/) | the run table and a record of each run that decided something |
