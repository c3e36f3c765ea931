include = "signoff/tss_top.limits.toml"
design = "designs/tss_top.json"

[files]
synth = "build/flow/results/asap7/tss_top/base/1_2_yosys.v"
odb = "build/flow/results/asap7/tss_top/base/6_final.odb"
gds = "build/flow/results/asap7/tss_top/base/6_final.gds"

[[macro]]
name = "fakeregfile_128x64"
lef = "$FLOW_HOME/platforms/asap7/lef/fakeregfile_128x64.lef"
lib = { typical = "$FLOW_HOME/platforms/asap7/lib/NLDM/fakeregfile_128x64.lib" }
model = ["model/ram/fakeregfile_128x64.sv"]

[[macro]]
name = "fakeram7_64x28"
lef = "$FLOW_HOME/platforms/asap7/lef/fakeram7_64x28.lef"
lib = { typical = "$FLOW_HOME/platforms/asap7/lib/NLDM/fakeram7_64x28.lib" }
model = ["model/ram/fakeram7_64x28.sv"]

[[macro]]
name = "tss_bank"
lef = "build/flow/results/asap7/tss_bank/base/tss_bank.lef"
gds = "build/flow/results/asap7/tss_bank/base/6_final.gds"
lib = { slow = "build/flow/results/asap7/tss_bank/base/tss_bank_WC.lib", typical = "build/flow/results/asap7/tss_bank/base/tss_bank_TC.lib", fast = "build/flow/results/asap7/tss_bank/base/tss_bank_BC.lib" }

[[mode]]
name = "func"
sdc = ["constraints/tss_top.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/tss_top.shift.sdc"]

# scan ports in func, which the specification's budgets leave out: as the request ports
[[timing.port]]
name = "scan_*"
modes = ["func"]
input_ns = [0.0, 0.5]
output_ns = [0.0, 0.5]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in", "scan_out"]
stage = "layout"
reason = "the flow swaps every top flop for its scan flop after floorplan and stitches chains 4 to 7 after global placement"

# crossings, drafted from the synthesized netlist
[[crossing]]
scheme = "reset"
from = ["rst_n", "ring_rst_n"]
modes = ["func"]
reason = "each reset pin is asynchronous and enters its own two-flop tss_sync in tss_reset"

[[crossing]]
scheme = "synchroniser"
from = ["u_ring.u_node0.request", "u_ring.u_node1.request", "u_ring.u_config_target.acknowledge", "u_ring.u_counter_target.acknowledge", "u_reset.core_ready"]
reason = "four-phase handshake: each request, acknowledge and the core ready flag pass a two-flop tss_sync"

[[crossing]]
scheme = "qualified"
from = ["u_ring.u_node0.request_write", "u_ring.u_node0.request_address", "u_ring.u_node0.request_data", "u_ring.u_node1.request_write", "u_ring.u_node1.request_address", "u_ring.u_node1.request_data"]
reason = "request fields are held while the request is high, and the core end loads them only when its synchronized request is accepted"

[[crossing]]
scheme = "qualified"
from = ["u_ring.u_config_target.response_status", "u_ring.u_config_target.response_data", "u_ring.u_counter_target.response_status", "u_ring.u_counter_target.response_data"]
reason = "responses are held while the acknowledge is high, and the ring end takes them only after its synchronized acknowledge"
