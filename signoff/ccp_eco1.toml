# Release 1.1: the first metal-only ECO on the 1.0 layout (eco/eco1.mk)
include = ["signoff/ccp.limits.toml", "signoff/ccp.power.toml", "signoff/ccp.common.toml"]
name = "ccp-eco1"
design = "eco/ccp_eco1.json"
patience = 3

# the ECO's build folder and that of the 1.0 layout that it starts from
[vars]
build = "build/ccp_eco1"
base = "build/ccp"

# synth is the patched RTL synthesized afresh, so that equiv proves the ECO
# netlist against it
[files]
synth = "$build/synth/1_2_yosys.v"
def = "$build/6_final.def"
gds = "$build/results/asap7/ccp/base/6_final.gds"

# Only wires and vias may change. Sign-off holds the layers named under
# layers as they were, so they are the complement of what the ECO rewires:
# the router lays the new nets on M2 to M6 with their pin vias through M1,
# and may move neighbouring wires there. M7 keeps the clock trunks and the
# long routes, and M8, M9 and the vias up to them carry the supply.
[frozen]
start = "$base/6_final.def"
keep = ["ports", "pins", "pin_order", "outline", "clock_tree", "placement", "base_layers"]
layers = ["M7", "M8", "M9", "V6", "V7", "V8"]
reason = "metal-only change on the spare gates of the 1.0 layout, rewired on M1 to M6 and V1 to V5"

[[goal]]
figure = "cells_added"
max = 0

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_resized"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

# recorded only
[[goal]]
figure = "nets_rerouted"

# hand-off views of the ECO layout
[[rebuilt]]
committed = "views/eco1/ccp.lef"
built = "$build/views/ccp.lef"

[[rebuilt]]
committed = "views/eco1/ccp_*.lib"
built = "$build/views/ccp_*.lib"
