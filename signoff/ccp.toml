include = ["signoff/ccp.limits.toml", "signoff/ccp.power.toml", "signoff/ccp.common.toml"]
design = "design.json"
patience = 3

# the flow's build folder; -D build=FOLDER judges another
[vars]
build = "build/ccp"

[files]
synth = "$build/results/asap7/ccp/base/1_2_yosys.v"
def = "$build/6_final.def"
gds = "$build/results/asap7/ccp/base/6_final.gds"

# hand-off views: the committed abstract and timing models equal those that
# make views builds from the final layout
[[rebuilt]]
committed = "views/ccp.lef"
built = "$build/views/ccp.lef"

[[rebuilt]]
committed = "views/ccp_*.lib"
built = "$build/views/ccp_*.lib"

# Release 1.2 goals: power 20% under release 1.1's 161.0 mW on the unchanged
# workload, and logic power at least 10% under the 37.90 mW that the 1.1
# function's own layout drew (run power-1)
[[goal]]
figure = "power_mw"
max = 128.8

[[goal]]
figure = "logic_power_mw"
value = "power_mw - macro_power_mw"
max = 34.10
