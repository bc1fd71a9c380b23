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
29), a `make signoff` resumed from release-008's stages. The latest
`make signoff` from an empty build folder, release-011 (b6cb0e7, 331
minutes), gave the tile SIGNOFF PASS and the top SIGNOFF FAIL on one item
only: the pending row for setup, which that commit still carried, had nothing
left to cover (setup +11.0 ps at SS, every corner met). With the row removed,
sign-off's slack group on the same database passes, 36 of 36 items
(setup +11.0 ps, hold +5.0 ps), as a rerun of that group alone. One own check
failed there: the flat clock's latest arrival, 598.9 ps against 595 ps, on one
column-2 leaf below a clock buffer that the ECO had sized and routed again.
`signoff/pending` lists it. The next such run, release-012 (4acebe9), passed
the tile and stopped at the top's global route gate (setup -70.7 ps against
-47.2 ps, on paths from `core_reset`). The figures below come from the
commits that `runs/runs.csv` names for each run.

![Routed block of release-011](runs/release-011-routed.png)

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
| block sign-off | SIGNOFF PASS | FAIL, 28 passed: only the stale pending row for setup (release-009: PASS, 29 checks) | release-011 |
| block setup, SS / TT / FF | 0 | +11.0 / +143.8 / +208.6 ps | release-011 |
| block hold, SS / TT / FF | 0 | +23.6 / +14.0 / +5.0 ps | release-011 |
| block slew and capacitance | 320 ps, 23 fF | 279.8 ps, 16.6 fF | release-009 |
| block clock slew at TT, port skew at SS | 60 ps, 47.2 ps | 49.2 ps, 41.4 ps | release-009 |
| block routing markers, DRC, LVS | clean | 0, clean, pass | release-009 |
| block outline, utilization | at most 168,000 um2 | 586.27 x 284.85 um (167,000 um2), 72.7% | release-009 |
| block IR drop, power | 1.5%, measured | 1.19% VDD, 0.78% VSS; 281.4 mW with the eight tiles' own runs | release-009 |
| global route overflow, setup before detail route | 0, within 5% | 0, +0.8 ps | top-031 |
| `make signoff` from an empty build folder | within about 6 hours | 331 minutes, beside a CI run for 15 of them | release-011 |
| flat clock over all registers, slow / fast | 595 ps, skew 100 ps | 598.9 / 407.3 ps, skew 96.8 / 85.9 ps: **slow insertion missed** | release-011 (`make checks`) |
| flat setup / hold, slow and fast | 0 | +11.0 / +12.8 ps slow, +201.3 / +5.0 ps fast | release-011 (`make checks`) |
| clock gate register span, enable reach | about 50 um, 100 um | 121 gates pass after the split (release-010: widest 30.6 um; release-009 unsplit: 55.1 um); enables within 63.7 um in release-009 | release-011 (`make checks`) |

## Open items

`signoff/pending` lists the miss of release-011.

- Release 1.0 needs one `make signoff` from an empty build folder with SIGNOFF
  PASS at both levels and every own check passing. In release-011 the top
  met every sign-off item but the stale pending row, and the flat clock's
  latest arrival read 598.9 ps. The cell ECO had given BUFx16f to a BUFx12
  of column 2 whose 17 leaves read up to 589.8 ps; the stronger buffer moved 3.1 um when
  legalized, and the ECO route's new wire to its leaves took 23.7 ps with
  79.7 ps of slew (release-010's tree wire: 12.9 ps, 60.2 ps), so the leaves
  came later, not earlier (runs/release-011.rst). Commit 4acebe9 sizes only
  leaves past 593 ps, at their own driver. Replayed on release-010's build,
  that brought the five sized leaves 3.7 to 6.1 ps earlier and their
  siblings under the same BUFx12 up to 4.9 ps later, so the latest register
  went from 595.1 to 595.5 ps (runs/release-012.rst). A fix at the tree
  stage for that 17-leaf buffer is not yet made.
- Release-012 stopped at the top's global route gate: setup -70.7 ps on paths
  from `core_reset` in column 1 through 12 buffers to the record columns'
  edge buffers in column 3, whose clock arrives 81 ps earlier. Release-011
  passed the same gate at +0.5 ps. The reset's distribution has no margin
  of its own in the flow.
- The top's stages before the ECO do not repeat between runs of the same
  inputs: release-011's global route and clock arrivals differ from
  release-010's (setup +0.5 against +0.9 ps, latest band register 589.8
  against 595.1 ps), and release-012's global route read -70.7 ps. The tile
  placed 46,772, 46,777 and 46,780 cells in releases 010 to 012, and the top
  reads its timing views. The cause was not traced.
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
| `make signoff` | both levels to GDS, full sign-off of each, every own check and its broken input, and the throughput run (331 minutes from an empty folder in release-011) |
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
