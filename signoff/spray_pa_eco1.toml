include = "signoff/spray_pa_eco1.limits.toml"
design = "build/eco1/src/design.json"
patience = 3

[files]
synth = "build/eco1/synth/spray_pa.v"
def = "build/eco1/final/spray_pa.def"
gds = "build/eco1/final/spray_pa.gds"

# release 1.2's routed layout, which make layout builds again from the same
# sources and scripts
[frozen]
start = "build/flow/final/spray_pa.def"
keep = ["ports", "pins", "pin_order", "outline", "placement", "clock_tree"]
except = [
  "u_reg_file.port_stall_q*",
  "u_reg_file.bank_stall_q*",
  "u_reg_file.port_stalls_q*",
  "u_reg_file.bank_stalls_q*",
  "u_reg_file.u_port_stalls_gate*",
  "u_reg_file.u_bank_stalls_gate*",
  "eco_*",
  # the old read-data cone of u_reg_bridge.core_rdata_q that the new one
  # replaces, as the ECO's report 6_0_eco_removed.txt lists it
  "_093090_",
  "_093497_",
  "_093629_",
  "_107044_",
  "_107260_",
  "_107261_",
  "_107262_",
  "_107268_",
  "_107270_",
  "_107271_",
  "_107272_",
  "_107273_",
  "_107274_",
  "_107275_",
  "_107313_",
  "_107315_",
  "_107317_",
  "_107318_",
  "_107321_",
  "_107324_",
  "_107444_",
  "_107445_",
  "_107495_",
  "_107498_",
  "_107501_",
  "_117530_",
  "_117531_",
  "_117532_",
  "_117533_",
  "_117534_",
  "_117535_",
  "_117536_",
  "_117537_",
  "_117538_",
  "_117539_",
  "_117540_",
  "_117541_",
  "_117542_",
  "_117589_",
  "_117630_",
  "_117631_",
  "_117632_",
  "_117633_",
  "_117634_",
  "_117635_",
  "_117636_",
  "_117795_",
  "_117846_",
  "_117847_",
  "_117848_",
  "_118954_",
  "_127053_",
  "_127424_",
  "_127425_",
  "_127426_",
  "_127427_",
  "_127428_",
  "_127429_",
  "_127465_",
  "_127466_",
  "_127467_",
  "_127468_",
  "_127469_",
  "_127470_",
  "_127471_",
  "_127472_",
  "_127757_",
  "_127758_",
  "_127765_",
  "_127766_",
  "_127767_",
  "_127782_",
  "_127783_",
  "_127784_",
  "_134936_",
  "_134937_",
  "_134938_",
  "_135446_",
  "_135500_",
  "_135501_",
  "_135502_",
  "_141241_",
  "_141270_",
  "_141381_",
  "_141393_",
  "_141394_",
  "rebuffer2742",
  "rebuffer2744",
  "rebuffer2786",
  "rebuffer5707",
  "rebuffer6098",
  "rebuffer11689",
  "rebuffer11690",
  "rebuffer14897",
  "rebuffer15033",
  "rebuffer16824",
  "rebuffer24588",
  "rebuffer27420",
  "rebuffer27422",
  "rebuffer27424",
  "rebuffer31365",
  "rebuffer31366",
]
reason = "the stall flops and counters of PORT_STALLS and BANK_STALLS with their two clock gates are new, the cells that the ECO adds are named eco_*, and the cells of the old read-data cone that nothing reads any more are removed"

# the constraints are release 1.2's, which the ECO leaves unchanged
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

# the ECO's own size
[[goal]]
figure = "cells_added"
max = 1000

# release 1.2's power goals hold for the ECO: standard-cell power on the
# workload at least 5% under release 1.1's 59.96 mW (runs/power-01.rst), and
# the whole block under its 167.9 mW less 3 mW
[[goal]]
figure = "standard_cell_power_mw"
value = "clock_power_mw + sequential_power_mw + combinational_power_mw"
max = 56.9

[[goal]]
figure = "power_mw"
max = 164.9
