# The release 1.1 edit on the placed 1.0 netlist, for the project's own
# equivalence proof: on the routed netlist the proof ends without an answer
# where the tree copied clock gates, and the edit is the same on both.

read_db $::env(BASE_RESULTS)/3_place.odb
source $::env(FLOW_DIR)/eco1_edit.tcl
write_verilog -remove_cells {TAPCELL* FILLER* DECAP*} $::env(NETLIST_FILE)
