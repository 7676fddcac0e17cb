# laypnr hook, sourced by flow/final_pre.tcl on the routed and filled layout.
# repair_routed_timing repairs setup, hold, slew and capacitance on extracted
# wires and routes only the nets that it changed. Route-8 missed setup by
# 12 ps on 3 ends and slew by up to 33 ps on 14 pins after extraction, while
# both had been met on the global routes.

# the fill cells in use, to be laid again after the repair
set block [ord::get_db_block]
set fill_masters {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[regexp {^(FILLER|DECAP)} $master] && $master ni $fill_masters} {
    lappend fill_masters $master
  }
}
remove_fillers
if {[info exists ::env(CLOCK_TRUNK_TCL)]} {
  source $::env(CLOCK_TRUNK_TCL)
}

define_process_corner -ext_model_index 0 X
repair_routed_timing -setup_margin 5 -hold_margin 10 \
  -extract_args [list -ext_model_file $::env(RCX_RULES)] \
  -design_args {-slew_margin 10} \
  -route_args [list -bottom_routing_layer $::env(MIN_ROUTING_LAYER) -top_routing_layer $::env(MAX_ROUTING_LAYER)]

filler_placement $fill_masters
global_connect
check_placement
