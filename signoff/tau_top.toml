# tau_top, the block: implementation side of its sign-off
include = "signoff/tau_top.limits.toml"
design = "designs/tau_top.json"

# The flat top has 86,000 cells over a 586 x 271 um die, so every tool gets four times its
# usual time.
patience = 4

[files]
synth = "build/top/synth.v"
odb = "build/top/results/asap7/tau_top/base/6_final.odb"
gds = "build/top/results/asap7/tau_top/base/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/tau_top_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/tau_top_shift.sdc"]

# Port budgets beyond the specification's
# The scan ports keep the request group's budget in func mode, and hresetn, the bus reset,
# the AHB-Lite group's. In shift mode every port gets half the 10 ns period. Clocks, rst_n
# and scan_en have the same driver as the rest.
[[timing.port]]
name = "scan_*"
modes = ["func"]
input_ns = [0.0, 0.425]
output_ns = [0.0, 0.425]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 8

[[timing.port]]
name = "hresetn"
modes = ["func"]
input_ns = [0.0, 1.25]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 8

[[timing.port]]
name = "*"
modes = ["func"]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 8

[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 5.0]
output_ns = [0.0, 5.0]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 8

# Macros
# The tile's views come from its own flow: LEF, Liberty per corner and GDS of the routed tile.
[[macro]]
name = "tau_tile"
lef = "build/tile/views/tau_tile.lef"
lib = { slow = "build/tile/views/tau_tile_slow.lib", typical = "build/tile/views/tau_tile_typical.lib", fast = "build/tile/views/tau_tile_fast.lib" }
gds = "build/tile/views/tau_tile.gds"

[[macro]]
name = "fakeregfile_128x64"
model = ["rtl/models/fakeregfile_128x64.v"]

# Scan
# The flow's stitch puts a band flop between each core chain's scan_in port and the lower
# tile's scan_in pin (flow/top/scan_stitch.tcl), so in functional mode that pin sees the
# flop's output where the RTL connects the port. The tile's RTL reads scan_in nowhere
# (rtl/tau_tile.v ties scan_out to zero and uses scan_in for nothing), and the tile's
# sign-off compares its final netlist with that RTL at scan_en = 0 and finds them equal
# (its rtl check; 12 of 20,360 points rest on random cycles), so the tile's functional
# outputs do not depend on the pin. The pin is therefore held in the top's comparison, as
# scan_en is.
[[inserted]]
hold = { scan_en = 0, "u_tile_lower_*/scan_in*" = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "plain flops become scan flops after synthesis, and the flow stitches the chains onto scan_in and scan_out, with a band flop in front of each lower tile's scan_in pin"

# Structure
[[allow]]
what = "unread_input"
names = ["ahb_htrans[0]"]
reason = "a transfer starts on htrans[1] alone, so NONSEQ and SEQ are taken alike and BUSY answers like IDLE (interface, AHB-Lite slave)"

# Crossings, as the specification names them
[[crossing]]
scheme = "reset"
from = ["rst_n"]
reason = "core reset pin, asynchronous, into the three-stage reset synchronizer"

[[crossing]]
scheme = "synchroniser"
from = ["ahb.request"]
reason = "handshake request from the AHB-Lite slave into the core domain"

[[crossing]]
scheme = "synchroniser"
from = ["table_port.acknowledge"]
reason = "handshake acknowledge from the table port back to the slave"

[[crossing]]
scheme = "synchroniser"
from = ["core_reset"]
reason = "core-reset status, read by the slave for ERROR responses and STATUS bit 0"

[[crossing]]
scheme = "qualified"
from = ["ahb.request_write", "ahb.request_texture", "ahb.request_word", "ahb.request_data"]
reason = "operation, texture, word and data held by the slave while the request is up, read by the core only after its synchronized copy of the request"

[[crossing]]
scheme = "qualified"
from = ["table_port.read_word"]
reason = "read word held by the table port while the acknowledge is up, taken by the slave only after its synchronized copy of the acknowledge"
