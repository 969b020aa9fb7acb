include = "signoff/spray_pa_eco2.limits.toml"
design = "build/eco2/src/design.json"
patience = 3

[files]
synth = "build/eco2/synth/spray_pa.v"
def = "build/eco2/final/spray_pa.def"
gds = "build/eco2/final/spray_pa.gds"

# the spare level's routed layout; a metal-only change keeps every cell of
# it in its place, fill included
[frozen]
start = "build/spare/final/spray_pa.def"
keep = ["ports", "pins", "pin_order", "outline", "base_layers", "clock_tree"]

# the constraints are release 1.2's, which the change leaves unchanged
[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "mbist"
sdc = ["constraints/mbist.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

[[crossing]]
scheme = "synchroniser"
from = ["u_reg_bridge.request_q", "u_reg_bridge.core_ack_q"]
reason = "the register port's four-phase request and acknowledge, each into a two-flop synchronizer of the other clock"

[[crossing]]
scheme = "qualified"
from = ["u_reg_bridge.write_q", "u_reg_bridge.addr_q", "u_reg_bridge.wdata_q", "u_reg_bridge.core_rdata_q"]
reason = "request fields and read data are loaded before their handshake edge and held until the other side has seen it"

[[crossing]]
scheme = "reset"
from = ["core_rst_n", "reg_rst_n"]
modes = ["func", "mbist"]
reason = "each reset is asserted asynchronously at its pin and released through a two-flop synchronizer in its own domain"

[[coverage.exclude]]
module = "topo_walker"
text = ["default: found = 1'b0;"]
reason = "the reference ingress hands the walker only topology codes 0 to 4: a beat with a code above 4 takes the open draw's topology, or list when no draw is open, and never opens a draw"

[[macro]]
name = "fakeram7_64x256"
model = ["tb/models/fakeram7_64x256.sv"]

[[macro]]
name = "fakeregfile_64x64"
model = ["tb/models/fakeregfile_64x64.sv"]

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched by location after the first global placement"

# the scan ports carry nothing outside shift, and the SDC gives them 100 ps
[[timing.port]]
name = "scan_*"
modes = ["func", "mbist"]
input_ns = [0.0, 0.1]
output_ns = [0.0, 0.1]

# a metal-only change adds no cell
[[goal]]
figure = "cells_added"
max = 0

# release 1.2's power goals hold at this level: standard-cell power on the
# workload at least 5% under release 1.1's 59.96 mW (runs/power-01.rst), and
# the whole block under its 167.9 mW less 3 mW
[[goal]]
figure = "standard_cell_power_mw"
value = "clock_power_mw + sequential_power_mw + combinational_power_mw"
max = 56.9

[[goal]]
figure = "power_mw"
max = 164.9
