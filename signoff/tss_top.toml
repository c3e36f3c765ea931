include = "signoff/tss_top.limits.toml"
design = "designs/tss_top.json"
patience = 4

# the flow's build folder, the bank's own sign-off run, and the top's database by stage: 6_final
# for sign-off; 1_synth lets the rtl check read the synthesized netlist alone
[vars]
work = "build/flow"
bank_run = "build/signoff/tss_bank"
stage = "6_final"

[files]
synth = "$work/results/asap7/tss_top/base/1_2_yosys.v"
odb = "$work/results/asap7/tss_top/base/$stage.odb"
gds = "$work/results/asap7/tss_top/base/6_final.gds"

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

# The top is built with the bank's routing abstract, which leaves out the M6 obstruction; the top's
# floorplan puts that obstruction over each bank as routing blockages of its own.
[[macro]]
name = "tss_bank"
lef = "$work/results/asap7/tss_bank/base/tss_bank_route.lef"
gds = "$work/results/asap7/tss_bank/base/6_final.gds"
lib = { slow = "$work/results/asap7/tss_bank/base/tss_bank_WC.lib", typical = "$work/results/asap7/tss_bank/base/tss_bank_TC.lib", fast = "$work/results/asap7/tss_bank/base/tss_bank_BC.lib" }
report = "$bank_run/report.json"

[[mode]]
name = "func"
sdc = ["constraints/tss_top.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/tss_top.shift.sdc"]

# supply bumps on the M9 straps of the top's grid, each rail's 43.2 um apart across the straps and
# 50 um along them, with the two rails' grids offset by about half a pitch, over the whole
# 245.4 x 189.0 um die; each 16 um pad feeds its strap at three points
[power]
sources.VDD = [
    ["M9", 27.6, 19.0], ["M9", 27.6, 25.0], ["M9", 27.6, 31.0], ["M9", 70.8, 19.0], ["M9", 70.8, 25.0], ["M9", 70.8, 31.0], ["M9", 114.0, 19.0], ["M9", 114.0, 25.0], ["M9", 114.0, 31.0],
    ["M9", 157.2, 19.0], ["M9", 157.2, 25.0], ["M9", 157.2, 31.0], ["M9", 200.4, 19.0], ["M9", 200.4, 25.0], ["M9", 200.4, 31.0], ["M9", 27.6, 69.0], ["M9", 27.6, 75.0], ["M9", 27.6, 81.0],
    ["M9", 70.8, 69.0], ["M9", 70.8, 75.0], ["M9", 70.8, 81.0], ["M9", 114.0, 69.0], ["M9", 114.0, 75.0], ["M9", 114.0, 81.0], ["M9", 157.2, 69.0], ["M9", 157.2, 75.0], ["M9", 157.2, 81.0],
    ["M9", 200.4, 69.0], ["M9", 200.4, 75.0], ["M9", 200.4, 81.0], ["M9", 27.6, 119.0], ["M9", 27.6, 125.0], ["M9", 27.6, 131.0], ["M9", 70.8, 119.0], ["M9", 70.8, 125.0], ["M9", 70.8, 131.0],
    ["M9", 114.0, 119.0], ["M9", 114.0, 125.0], ["M9", 114.0, 131.0], ["M9", 157.2, 119.0], ["M9", 157.2, 125.0], ["M9", 157.2, 131.0], ["M9", 200.4, 119.0], ["M9", 200.4, 125.0], ["M9", 200.4, 131.0],
    ["M9", 27.6, 169.0], ["M9", 27.6, 175.0], ["M9", 27.6, 181.0], ["M9", 70.8, 169.0], ["M9", 70.8, 175.0], ["M9", 70.8, 181.0], ["M9", 114.0, 169.0], ["M9", 114.0, 175.0], ["M9", 114.0, 181.0],
    ["M9", 157.2, 169.0], ["M9", 157.2, 175.0], ["M9", 157.2, 181.0], ["M9", 200.4, 169.0], ["M9", 200.4, 175.0], ["M9", 200.4, 181.0]
]
sources.VSS = [
    ["M9", 47.2, 44.0], ["M9", 47.2, 50.0], ["M9", 47.2, 56.0], ["M9", 90.4, 44.0], ["M9", 90.4, 50.0], ["M9", 90.4, 56.0], ["M9", 133.6, 44.0], ["M9", 133.6, 50.0], ["M9", 133.6, 56.0],
    ["M9", 176.8, 44.0], ["M9", 176.8, 50.0], ["M9", 176.8, 56.0], ["M9", 220.0, 44.0], ["M9", 220.0, 50.0], ["M9", 220.0, 56.0], ["M9", 47.2, 94.0], ["M9", 47.2, 100.0], ["M9", 47.2, 106.0],
    ["M9", 90.4, 94.0], ["M9", 90.4, 100.0], ["M9", 90.4, 106.0], ["M9", 133.6, 94.0], ["M9", 133.6, 100.0], ["M9", 133.6, 106.0], ["M9", 176.8, 94.0], ["M9", 176.8, 100.0], ["M9", 176.8, 106.0],
    ["M9", 220.0, 94.0], ["M9", 220.0, 100.0], ["M9", 220.0, 106.0], ["M9", 47.2, 144.0], ["M9", 47.2, 150.0], ["M9", 47.2, 156.0], ["M9", 90.4, 144.0], ["M9", 90.4, 150.0], ["M9", 90.4, 156.0],
    ["M9", 133.6, 144.0], ["M9", 133.6, 150.0], ["M9", 133.6, 156.0], ["M9", 176.8, 144.0], ["M9", 176.8, 150.0], ["M9", 176.8, 156.0], ["M9", 220.0, 144.0], ["M9", 220.0, 150.0], ["M9", 220.0, 156.0]
]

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

# constant outputs of the final netlist
[[allow]]
what = "constant_output"
names = ["grant0_data[46]", "grant0_data[47]", "grant1_data[47]", "grant3_data[46]"]
reason = "bits 47:42 of a grant carry the core's number, and port p serves cores 12p to 12p+11, so bit 4 of the number is 0 on ports 0 and 3 and bit 5 on ports 0 and 1"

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
from = ["u_ring.u_node0.request_write", "u_ring.u_node0.request_address", "u_ring.u_node0.request_data", "u_ring.u_node1.request_write", "u_ring.u_node1.request_address"]
reason = "request fields are held while the request is high, and the core end loads them only when its synchronized request is accepted; the counter node's request data crosses nowhere, since the counter target leaves its write data unconnected"

[[crossing]]
scheme = "qualified"
from = ["u_ring.u_config_target.response_status", "u_ring.u_config_target.response_data", "u_ring.u_counter_target.response_status", "u_ring.u_counter_target.response_data"]
reason = "responses are held while the acknowledge is high, and the ring end takes them only after its synchronized acknowledge"
