Throughput 001: the workload and latency runs on final netlists
=================================================================

``make throughput`` builds the testbench around the final netlist of the top
with eight instances of the tile's final netlist, the SRAM model and cell
models, and runs the workload and latency runs with the bench's clock period.
It fails unless both runs pass and the figures meet their limits.

Verilator 5.046 is the simulator. Icarus Verilog 13 cannot compile the
testbench (``Unpacked structs not supported``). The kit's Verilog models are
used for the combinational cells, with the RVT files renamed for LVT and SLVT,
which the kit does not ship. The sequential cells are modelled in
``tb/asap7_sequential_cells.v`` as plain clocked processes. The kit's own
sequential models keep their state in UDPs, and in a small test a flop behind
three clock buffers took its data one cycle early. The run is two-state and
without delays, so it shows the function of the netlists, not their timing.

Run on the netlists that the main build held, the top of top-012 (the RTL of
commit 9ed834d, before the east side's revision) with the tile of tile-014:

==========================  =========  ========
figure                      limit      measured
==========================  =========  ========
request rate, workload      >= 100%    100%
record rate, workload       >= 100%    100%
first fetch, latency run    <= 28      25
==========================  =========  ========

The build took about 255 s and the two runs 9 s. All twelve bench runs on
that netlist gave the same logs as the same commit's RTL under the current
testbench, figures included; the ``ready`` and ``edge_stage`` runs fail on
both, since that RTL predates the 128-record limit that they check. The
revised top has no final netlist yet, so the target has not run on it.

``make throughput-bad`` checks the judgement against a log without the record
rate, a request rate of 99%, a first fetch of 29 cycles and a latency log
without its pass line, and the target against a missing top netlist and a top
netlist with ``rec_data[0]`` tied low, which fails the workload run on a
column 0 record. Each of them failed, as it must.
