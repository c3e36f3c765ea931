include = "signoff/tss_bank.limits.toml"
design = "designs/tss_bank.json"

# flow work folder; a development build is judged with -D flow=build/NAME/flow
[vars]
flow = "build/flow"

[files]
synth = "$flow/results/asap7/tss_bank/base/1_2_yosys.v"
odb = "$flow/results/asap7/tss_bank/base/6_final.odb"
gds = "$flow/results/asap7/tss_bank/base/6_final.gds"

[[macro]]
name = "fakeregfile_128x64"
lef = "$FLOW_HOME/platforms/asap7/lef/fakeregfile_128x64.lef"
lib = { typical = "$FLOW_HOME/platforms/asap7/lib/NLDM/fakeregfile_128x64.lib" }
model = ["model/ram/fakeregfile_128x64.sv"]

# the bench runs the bank where it stands in the top, whose context RAM needs its model
[[macro]]
name = "fakeram7_64x28"
model = ["model/ram/fakeram7_64x28.sv"]

[[mode]]
name = "func"
sdc = ["constraints/tss_bank.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/tss_bank.shift.sdc"]

# port budgets of the bank's own, from the top's schedule
[[timing.port]]
name = "*"
modes = ["func"]
input_ns = [0.0, 0.7]
output_ns = [0.0, 0.85]

[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]

[[timing.port]]
name = "*"
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5.0

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in", "scan_out"]
stage = "layout"
reason = "the flow swaps every flop for its scan flop after floorplan and stitches the chain after global placement"

# hand-off views that make views writes, against the committed copies
[[rebuilt]]
committed = "views/tss_bank/*.lef"
built = "build/views/tss_bank/*.lef"

[[rebuilt]]
committed = "views/tss_bank/*.lib"
built = "build/views/tss_bank/*.lib"

[[rebuilt]]
committed = "views/tss_bank/*.sdc"
built = "build/views/tss_bank/*.sdc"
