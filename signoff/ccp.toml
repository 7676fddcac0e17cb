include = "signoff/ccp.limits.toml"
design = "design.json"
patience = 3

[files]
synth = "build/ccp/results/asap7/ccp/base/1_2_yosys.v"
def = "build/ccp/6_final.def"
gds = "build/ccp/results/asap7/ccp/base/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/ccp_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/ccp_shift.sdc"]

# the SRAMs' replace-on-write models; the kit's OR each write into the word
[[macro]]
name = "fakeram_256x128"
model = ["sim/fakeram_256x128.v"]

[[macro]]
name = "fakeram7_256x32"
model = ["sim/fakeram7_256x32.v"]

# Scan is not in the RTL: flops are swapped after the floorplan and stitched
# after global placement.
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped and chains stitched in layout"

# port budgets in the shift mode and of the scan ports, which the
# specification's limits leave open: half of the port clock's period
[[timing.port]]
name = ["scan_*"]
input_pct = [0, 50]
output_pct = [0, 50]

[[timing.port]]
name = ["rec_*", "conv_*", "pred_*", "cmd_*", "reg_*"]
modes = ["shift"]
input_pct = [0, 40]
output_pct = [0, 40]
