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

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in", "scan_out"]
stage = "layout"
reason = "the flow swaps every top flop for its scan flop after floorplan and stitches chains 4 to 7 after global placement"
