# Timing of a saved stage, setup at the slow corner and hold at the fast
# corner, with the worst paths in full. Wires are estimated from the placement.
source $::env(SCRIPTS_DIR)/load.tcl
load_design $::env(TIMING_STAGE).odb $::env(TIMING_STAGE).sdc
estimate_parasitics -placement

set report $::env(TIMING_REPORT)
set setup_wns [sta::worst_slack_cmd max]
set hold_wns [sta::worst_slack_cmd min]

with_output_to_variable summary {
  puts "stage $::env(TIMING_STAGE)"
  report_wns -max -digits 1
  report_tns -max -digits 1
  report_wns -min -digits 1
  report_tns -min -digits 1
}
with_output_to_variable endpoints {
  report_checks -path_delay max -scenes slow -group_path_count 40 -format end
  report_checks -path_delay min -scenes fast -group_path_count 20 -format end
}
with_output_to_variable paths {
  report_checks -path_delay max -scenes slow -group_path_count 5 -sort_by_slack -fields {slew cap fanout} -digits 1
}
set channel [open $report w]
puts $channel $summary
puts $channel $endpoints
puts $channel $paths
close $channel
puts $summary
