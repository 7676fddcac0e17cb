# Synthesis of ccp: gatesyn tools/synth.tcl RESULTS_DIR REPORTS_DIR, run in
# the environment of the flow's variables (libraries, LEFs, sources, SDC).
lassign $argv results reports
file mkdir $results $reports

set_thread_count $::env(NUM_CORES)

# SS corner of every Vt, macros last (the first library sets the units)
foreach lib $::env(SLOW_LIB_FILES) {
  read_liberty $lib
}
read_lef $::env(TECH_LEF)
foreach lef [concat $::env(SC_LEF) $::env(ADDITIONAL_LEFS)] {
  read_lef $lef
}

# Flops go to DFFHQN, which has a scan twin; scan flops and all but one clock
# gate are left to the scan insertion.
set_dont_use [concat $::env(DONT_USE_CELLS) {SDF* ICG* DFFL* DHL* DLL* DFFASRHQN*}]
unset_dont_use $::env(SYNTH_CLOCK_GATE)

set_tie_cells -per_port -high $::env(TIEHI_CELL_AND_PORT) -low $::env(TIELO_CELL_AND_PORT)

# Registers keep their RTL names and count, so that the RTL check and the
# equivalence check pair them one to one.
set_register_policy keep
set_keep_registers

# The read-bus stages stay modules of their own, so that their cells keep
# their instance's name in the flat netlist and the placement binds them to
# their macro channel.
set_keep_hierarchy ccp_channel_mux ccp_channel_pick

# clock gates from register enables
set_clock_gating -cells $::env(SYNTH_CLOCK_GATE)

read_rtl -top ccp {*}$::env(VERILOG_FILES)
read_sdc -read_dir /opt/signoff $::env(SDC_FILE)

synthesize -effort high -stages $results/1_2_stages

write_netlist -flat -paths $results/1_2_yosys.v
write_register_record $results/1_2_yosys.registers.tsv
write_hints $results/1_2_hints
report_results > $reports/synth_results.txt
report_estimate -path_count 4 > $reports/synth_estimate.txt
report_cell_usage > $reports/synth_stat.txt
report_checks -path_count 20 > $reports/synth_checks.txt
