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

**Status.** Both levels are signed off. `make signoff` from an empty build
folder on commit 4acebe9, release-013 (310 minutes), gave SIGNOFF PASS for
`tau_tile` (27 checks) and `tau_top` (29 checks), and every own check passed,
the flat clock and timing over both levels included (latest register
582.4 ps against 595 ps, flat setup +2.8 ps). Its layout comes from the flow
alone: every ECO in it is a scripted stage of `make signoff`, and no patch
or metal change outside the flow exists. `signoff/pending` is empty.
Release 1.0 (hand-off views, integration notes, tag) is not made. The
figures below come from the commits that `runs/runs.csv` names for each run.

![Routed block of release-013](runs/release-013-routed.png)

## Targets and results

The SRAM figures rest on the macros' typical-only model, so the block's
timing and power are estimates.

| item | specification | measured | run |
|---|---|---|---|
| request and record rate, workload | at least 100% each | 100%, 100% | release-013 (sign-off bench) |
| request to first fetch, worst tile | at most 28 cycles | 26 | release-013 (sign-off bench) |
| throughput on the final netlists | 100%, 100%, 28 cycles | 100%, 100%, 26 | release-013 (`make throughput`) |
| coverage, lines and branches | 90% | 100% and 100% at both levels | release-013 |
| mutants caught, all / control | 85% / 70% | top 100% / 95%, tile 96.7% / 95% | release-013 |
| tile sign-off | SIGNOFF PASS | PASS, 27 checks | release-013 |
| tile setup, SS / TT / FF | 0 | +10.8 / +114.1 / +166.6 ps | release-013 |
| tile hold, SS / TT / FF | 0 | +12.2 / +10.9 / +2.5 ps | release-013 |
| tile cells | about 24,000 (estimate) | 46,770 placed, 47,924 synthesized: **missed** | release-013 |
| top's own cells | about 16,000 (estimate) | 103,641 placed, 79,702 synthesized: **missed** | release-013 |
| block cells placed | about 208,000 and 14 SRAMs | 477,801 (8 x 46,770 + 103,641) and 14 SRAMs: **missed** | release-013 |
| tile outline, utilization | at most 12,400 um2 | 136.08 x 90.72 um (12,345 um2), 56.6% | tile-019 |
| tile IR drop, power | 1.5%, measured | 0.33% VDD, 0.35% VSS, 15.09 mW | tile-019 |
| tile SLVT share, hold buffers | 35%, 8% | 19.2%, 6.38% | tile-019 |
| block sign-off | SIGNOFF PASS | PASS, 29 checks | release-013 |
| block setup, SS / TT / FF | 0 | +2.8 / +155.8 / +225.0 ps | release-013 |
| block hold, SS / TT / FF | 0 | +25.2 / +14.7 / +7.9 ps | release-013 |
| block slew and capacitance | 320 ps, 23 fF | 279.1 ps, 17.4 fF | release-013 |
| block clock slew at TT, port skew at SS | 60 ps, 47.2 ps | 39.9 ps, 33.9 ps | release-013 |
| block routing markers, DRC, LVS | clean | 0, clean, pass | release-013 |
| block outline, utilization | at most 168,000 um2 | 586.27 x 284.85 um (167,000 um2), 72.7% | release-009 |
| block IR drop, power | 1.5%, measured | 0.82% VDD, 0.78% VSS; 281.2 mW with the eight tiles' own runs | release-013 |
| global route overflow, setup before detail route | 0, within 5% | 0, -17.7 ps (release-012: -70.7 ps, stopped) | release-013 |
| `make signoff` from an empty build folder | within about 6 hours | 310 minutes, beside a CI run for 13 of them | release-013 |
| flat clock over all registers, slow / fast | 595 ps, skew 100 ps | 582.4 / 411.1 ps, skew 84.2 / 95.8 ps | release-013 (`make checks`) |
| flat setup / hold, slow and fast | 0 | +2.8 / +14.6 ps slow, +218.7 / +7.5 ps fast | release-013 (`make checks`) |
| clock gate register span, enable reach | about 50 um, 100 um | 121 gates pass after the split (release-010: widest 30.6 um; release-009 unsplit: 55.1 um); enables within 63.7 um in release-009 | release-013 (`make checks`) |

## Open items

`signoff/pending` is empty.

- Release 1.0 is not made: hand-off views, integration notes and the tag are
  still to come.
- The margins of release-013 are small in two places: flat setup at the slow
  corner (+2.8 ps) and flat skew at the fast corner (95.8 ps against 100 ps).
- The 17-leaf BUFx12 of column 2 that set the latest arrivals of
  release-010 and release-011 (595.1 and 598.9 ps) is still in the tree. In
  release-013 no leaf read past 593 ps before the ECO, so the late-leaf rule
  of 4acebe9 did not act. Replayed on release-010's build, that rule brought
  the five sized leaves 3.7 to 6.1 ps earlier and their siblings under the
  same BUFx12 up to 4.9 ps later (595.1 to 595.5 ps, runs/release-012.rst),
  so a late subtree needs a fix at the tree stage, which is not made.
- Release-012 stopped at the top's global route gate: setup -70.7 ps on paths
  from `core_reset` in column 1 through 12 buffers to the record columns'
  edge buffers in column 3, whose clock arrives 81 ps earlier. Release-011
  and release-013 passed the same gate (+0.5 and -17.7 ps). The reset's
  distribution has no margin of its own in the flow.
- The top's stages before the ECO do not repeat between runs of the same
  inputs: release-011's global route and clock arrivals differ from
  release-010's (setup +0.5 against +0.9 ps, latest band register 589.8
  against 595.1 ps), and the global route of releases 012 and 013 read
  -70.7 and -17.7 ps. The tile placed 46,772, 46,777, 46,780 and 46,770
  cells in releases 010 to 013, and the top reads its timing views. The cause
  was not traced.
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
| `make signoff` | both levels to GDS, full sign-off of each, every own check and its broken input, and the throughput run (310 minutes from an empty folder in release-013) |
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
