# Final database of the release 1.1 ECO: the views that sign-off and the
# project's checks read, and the timing of the new paths on extracted wires.

source $::env(SCRIPTS_DIR)/load.tcl
set ::env(RESULTS_DIR) $::env(ECO_RESULTS)
load_design 6_1_eco.odb 6_1_eco.sdc
set_propagated_clock [all_clocks]
global_connect

write_db $::env(ECO_RESULTS)/6_final.odb
write_sdc $::env(ECO_RESULTS)/6_final.sdc
source $::env(SCRIPTS_DIR)/deleteRoutingObstructions.tcl
deleteRoutingObstructions
write_def $::env(ECO_RESULTS)/6_final.def
write_verilog $::env(ECO_RESULTS)/6_final.v -remove_cells [find_physical_only_masters]

# extraction as in the 1.0 final stage
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(ECO_RESULTS)/6_final.spef
read_spef $::env(ECO_RESULTS)/6_final.spef

# worst slacks, and the paths through the new gates
set report $::env(ECO_REPORTS)/6_eco_timing.rpt
with_output_to_variable summary {
  report_wns -max -digits 1
  report_tns -max -digits 1
  report_wns -min -digits 1
  report_tns -min -digits 1
}
with_output_to_variable new_paths {
  report_checks -path_delay max -scenes slow -through [get_nets eco1_s] -fields {slew cap fanout} -digits 1
  report_checks -path_delay min -scenes fast -through [get_nets eco1_s] -fields {slew cap fanout} -digits 1
  report_check_types -max_slew -max_capacitance -violators
}
set channel [open $report w]
puts $channel $summary
puts $channel $new_paths
close $channel
puts $summary

# router violations left by the ECO's detailed route, and the worst slacks,
# for scripts/check_route.tcl
set channel [open $::env(ECO_REPORTS)/6_1_eco_drc.rpt]
set text [read $channel]
close $channel
set violations [regexp -all -line {^\s*violation type} $text]
if {$violations == 0 && [string trim $text] ne ""} {
  utl::error FLW 992 "ECO: the router's report holds lines but no violation could be read from it"
}
set channel [open $::env(ECO_REPORTS)/6_eco_metrics.json w]
puts $channel [format "{\"detailedroute__route__drc_errors\": %d,\n \"finish__timing__setup__ws\": %.2f,\n \"finish__timing__hold__ws\": %.2f}" \
  $violations [expr {[sta::worst_slack_cmd max] * 1e12}] [expr {[sta::worst_slack_cmd min] * 1e12}]]
close $channel

