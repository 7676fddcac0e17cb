# Verilog netlist of a saved layout, without taps, fill and decaps
read_db $::env(ODB_FILE)
write_verilog -remove_cells {TAPCELL* FILLER* DECAP*} $::env(NETLIST_FILE)
