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
# 245.4 x 189.0 um die; each 16 um pad lies over three straps of its rail, 5.4 um apart, and feeds
# each of them at three points, 6 um apart
[power]
sources.VDD = [
    ["M9", 22.05, 19.0], ["M9", 22.05, 25.0], ["M9", 22.05, 31.0], ["M9", 27.45, 19.0], ["M9", 27.45, 25.0], ["M9", 27.45, 31.0], ["M9", 32.85, 19.0], ["M9", 32.85, 25.0], ["M9", 32.85, 31.0],
    ["M9", 65.25, 19.0], ["M9", 65.25, 25.0], ["M9", 65.25, 31.0], ["M9", 70.65, 19.0], ["M9", 70.65, 25.0], ["M9", 70.65, 31.0], ["M9", 76.05, 19.0], ["M9", 76.05, 25.0], ["M9", 76.05, 31.0],
    ["M9", 108.45, 19.0], ["M9", 108.45, 25.0], ["M9", 108.45, 31.0], ["M9", 113.85, 19.0], ["M9", 113.85, 25.0], ["M9", 113.85, 31.0], ["M9", 119.25, 19.0], ["M9", 119.25, 25.0], ["M9", 119.25, 31.0],
    ["M9", 151.65, 19.0], ["M9", 151.65, 25.0], ["M9", 151.65, 31.0], ["M9", 157.05, 19.0], ["M9", 157.05, 25.0], ["M9", 157.05, 31.0], ["M9", 162.45, 19.0], ["M9", 162.45, 25.0], ["M9", 162.45, 31.0],
    ["M9", 194.85, 19.0], ["M9", 194.85, 25.0], ["M9", 194.85, 31.0], ["M9", 200.25, 19.0], ["M9", 200.25, 25.0], ["M9", 200.25, 31.0], ["M9", 205.65, 19.0], ["M9", 205.65, 25.0], ["M9", 205.65, 31.0],
    ["M9", 22.05, 69.0], ["M9", 22.05, 75.0], ["M9", 22.05, 81.0], ["M9", 27.45, 69.0], ["M9", 27.45, 75.0], ["M9", 27.45, 81.0], ["M9", 32.85, 69.0], ["M9", 32.85, 75.0], ["M9", 32.85, 81.0],
    ["M9", 65.25, 69.0], ["M9", 65.25, 75.0], ["M9", 65.25, 81.0], ["M9", 70.65, 69.0], ["M9", 70.65, 75.0], ["M9", 70.65, 81.0], ["M9", 76.05, 69.0], ["M9", 76.05, 75.0], ["M9", 76.05, 81.0],
    ["M9", 108.45, 69.0], ["M9", 108.45, 75.0], ["M9", 108.45, 81.0], ["M9", 113.85, 69.0], ["M9", 113.85, 75.0], ["M9", 113.85, 81.0], ["M9", 119.25, 69.0], ["M9", 119.25, 75.0], ["M9", 119.25, 81.0],
    ["M9", 151.65, 69.0], ["M9", 151.65, 75.0], ["M9", 151.65, 81.0], ["M9", 157.05, 69.0], ["M9", 157.05, 75.0], ["M9", 157.05, 81.0], ["M9", 162.45, 69.0], ["M9", 162.45, 75.0], ["M9", 162.45, 81.0],
    ["M9", 194.85, 69.0], ["M9", 194.85, 75.0], ["M9", 194.85, 81.0], ["M9", 200.25, 69.0], ["M9", 200.25, 75.0], ["M9", 200.25, 81.0], ["M9", 205.65, 69.0], ["M9", 205.65, 75.0], ["M9", 205.65, 81.0],
    ["M9", 22.05, 119.0], ["M9", 22.05, 125.0], ["M9", 22.05, 131.0], ["M9", 27.45, 119.0], ["M9", 27.45, 125.0], ["M9", 27.45, 131.0], ["M9", 32.85, 119.0], ["M9", 32.85, 125.0], ["M9", 32.85, 131.0],
    ["M9", 65.25, 119.0], ["M9", 65.25, 125.0], ["M9", 65.25, 131.0], ["M9", 70.65, 119.0], ["M9", 70.65, 125.0], ["M9", 70.65, 131.0], ["M9", 76.05, 119.0], ["M9", 76.05, 125.0], ["M9", 76.05, 131.0],
    ["M9", 108.45, 119.0], ["M9", 108.45, 125.0], ["M9", 108.45, 131.0], ["M9", 113.85, 119.0], ["M9", 113.85, 125.0], ["M9", 113.85, 131.0], ["M9", 119.25, 119.0], ["M9", 119.25, 125.0], ["M9", 119.25, 131.0],
    ["M9", 151.65, 119.0], ["M9", 151.65, 125.0], ["M9", 151.65, 131.0], ["M9", 157.05, 119.0], ["M9", 157.05, 125.0], ["M9", 157.05, 131.0], ["M9", 162.45, 119.0], ["M9", 162.45, 125.0], ["M9", 162.45, 131.0],
    ["M9", 194.85, 119.0], ["M9", 194.85, 125.0], ["M9", 194.85, 131.0], ["M9", 200.25, 119.0], ["M9", 200.25, 125.0], ["M9", 200.25, 131.0], ["M9", 205.65, 119.0], ["M9", 205.65, 125.0], ["M9", 205.65, 131.0],
    ["M9", 22.05, 169.0], ["M9", 22.05, 175.0], ["M9", 22.05, 181.0], ["M9", 27.45, 169.0], ["M9", 27.45, 175.0], ["M9", 27.45, 181.0], ["M9", 32.85, 169.0], ["M9", 32.85, 175.0], ["M9", 32.85, 181.0],
    ["M9", 65.25, 169.0], ["M9", 65.25, 175.0], ["M9", 65.25, 181.0], ["M9", 70.65, 169.0], ["M9", 70.65, 175.0], ["M9", 70.65, 181.0], ["M9", 76.05, 169.0], ["M9", 76.05, 175.0], ["M9", 76.05, 181.0],
    ["M9", 108.45, 169.0], ["M9", 108.45, 175.0], ["M9", 108.45, 181.0], ["M9", 113.85, 169.0], ["M9", 113.85, 175.0], ["M9", 113.85, 181.0], ["M9", 119.25, 169.0], ["M9", 119.25, 175.0], ["M9", 119.25, 181.0],
    ["M9", 151.65, 169.0], ["M9", 151.65, 175.0], ["M9", 151.65, 181.0], ["M9", 157.05, 169.0], ["M9", 157.05, 175.0], ["M9", 157.05, 181.0], ["M9", 162.45, 169.0], ["M9", 162.45, 175.0], ["M9", 162.45, 181.0],
    ["M9", 194.85, 169.0], ["M9", 194.85, 175.0], ["M9", 194.85, 181.0], ["M9", 200.25, 169.0], ["M9", 200.25, 175.0], ["M9", 200.25, 181.0], ["M9", 205.65, 169.0], ["M9", 205.65, 175.0], ["M9", 205.65, 181.0]
]
sources.VSS = [
    ["M9", 41.25, 44.0], ["M9", 41.25, 50.0], ["M9", 41.25, 56.0], ["M9", 46.65, 44.0], ["M9", 46.65, 50.0], ["M9", 46.65, 56.0], ["M9", 52.05, 44.0], ["M9", 52.05, 50.0], ["M9", 52.05, 56.0],
    ["M9", 84.45, 44.0], ["M9", 84.45, 50.0], ["M9", 84.45, 56.0], ["M9", 89.85, 44.0], ["M9", 89.85, 50.0], ["M9", 89.85, 56.0], ["M9", 95.25, 44.0], ["M9", 95.25, 50.0], ["M9", 95.25, 56.0],
    ["M9", 127.65, 44.0], ["M9", 127.65, 50.0], ["M9", 127.65, 56.0], ["M9", 133.05, 44.0], ["M9", 133.05, 50.0], ["M9", 133.05, 56.0], ["M9", 138.45, 44.0], ["M9", 138.45, 50.0], ["M9", 138.45, 56.0],
    ["M9", 170.85, 44.0], ["M9", 170.85, 50.0], ["M9", 170.85, 56.0], ["M9", 176.25, 44.0], ["M9", 176.25, 50.0], ["M9", 176.25, 56.0], ["M9", 181.65, 44.0], ["M9", 181.65, 50.0], ["M9", 181.65, 56.0],
    ["M9", 214.05, 44.0], ["M9", 214.05, 50.0], ["M9", 214.05, 56.0], ["M9", 219.45, 44.0], ["M9", 219.45, 50.0], ["M9", 219.45, 56.0], ["M9", 224.85, 44.0], ["M9", 224.85, 50.0], ["M9", 224.85, 56.0],
    ["M9", 41.25, 94.0], ["M9", 41.25, 100.0], ["M9", 41.25, 106.0], ["M9", 46.65, 94.0], ["M9", 46.65, 100.0], ["M9", 46.65, 106.0], ["M9", 52.05, 94.0], ["M9", 52.05, 100.0], ["M9", 52.05, 106.0],
    ["M9", 84.45, 94.0], ["M9", 84.45, 100.0], ["M9", 84.45, 106.0], ["M9", 89.85, 94.0], ["M9", 89.85, 100.0], ["M9", 89.85, 106.0], ["M9", 95.25, 94.0], ["M9", 95.25, 100.0], ["M9", 95.25, 106.0],
    ["M9", 127.65, 94.0], ["M9", 127.65, 100.0], ["M9", 127.65, 106.0], ["M9", 133.05, 94.0], ["M9", 133.05, 100.0], ["M9", 133.05, 106.0], ["M9", 138.45, 94.0], ["M9", 138.45, 100.0], ["M9", 138.45, 106.0],
    ["M9", 170.85, 94.0], ["M9", 170.85, 100.0], ["M9", 170.85, 106.0], ["M9", 176.25, 94.0], ["M9", 176.25, 100.0], ["M9", 176.25, 106.0], ["M9", 181.65, 94.0], ["M9", 181.65, 100.0], ["M9", 181.65, 106.0],
    ["M9", 214.05, 94.0], ["M9", 214.05, 100.0], ["M9", 214.05, 106.0], ["M9", 219.45, 94.0], ["M9", 219.45, 100.0], ["M9", 219.45, 106.0], ["M9", 224.85, 94.0], ["M9", 224.85, 100.0], ["M9", 224.85, 106.0],
    ["M9", 41.25, 144.0], ["M9", 41.25, 150.0], ["M9", 41.25, 156.0], ["M9", 46.65, 144.0], ["M9", 46.65, 150.0], ["M9", 46.65, 156.0], ["M9", 52.05, 144.0], ["M9", 52.05, 150.0], ["M9", 52.05, 156.0],
    ["M9", 84.45, 144.0], ["M9", 84.45, 150.0], ["M9", 84.45, 156.0], ["M9", 89.85, 144.0], ["M9", 89.85, 150.0], ["M9", 89.85, 156.0], ["M9", 95.25, 144.0], ["M9", 95.25, 150.0], ["M9", 95.25, 156.0],
    ["M9", 127.65, 144.0], ["M9", 127.65, 150.0], ["M9", 127.65, 156.0], ["M9", 133.05, 144.0], ["M9", 133.05, 150.0], ["M9", 133.05, 156.0], ["M9", 138.45, 144.0], ["M9", 138.45, 150.0], ["M9", 138.45, 156.0],
    ["M9", 170.85, 144.0], ["M9", 170.85, 150.0], ["M9", 170.85, 156.0], ["M9", 176.25, 144.0], ["M9", 176.25, 150.0], ["M9", 176.25, 156.0], ["M9", 181.65, 144.0], ["M9", 181.65, 150.0], ["M9", 181.65, 156.0],
    ["M9", 214.05, 144.0], ["M9", 214.05, 150.0], ["M9", 214.05, 156.0], ["M9", 219.45, 144.0], ["M9", 219.45, 150.0], ["M9", 219.45, 156.0], ["M9", 224.85, 144.0], ["M9", 224.85, 150.0], ["M9", 224.85, 156.0]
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
