# Release 1.1 ECO stage on the 1.0 routed database: spare gates rewired,
# touched nets routed again, nothing placed, sized or removed.
# BASE_RESULTS holds the 1.0 final database, ECO_RESULTS gets 6_1_eco.odb.

source $::env(SCRIPTS_DIR)/load.tcl
set ::env(RESULTS_DIR) $::env(BASE_RESULTS)
load_design 6_final.odb 6_final.sdc
set_propagated_clock [all_clocks]

source $::env(FLOW_DIR)/route_layers.tcl
source $::env(FLOW_DIR)/route_pre.tcl

# edit between the ends of an incremental global route
global_route -start_incremental
source $::env(FLOW_DIR)/eco1_edit.tcl

# The touched nets lose their wires, so that the router lays them anew from
# their new pins. No other net is opened.
set rerouted 0
foreach net $::eco_nets {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
    incr rerouted
  }
}
utl::info FLW 991 "ECO: wires removed from $rerouted nets"
global_route -end_incremental

detailed_route -bottom_routing_layer $::env(MIN_ROUTING_LAYER) -top_routing_layer $::env(MAX_ROUTING_LAYER) \
  -output_drc $::env(ECO_REPORTS)/6_1_eco_drc.rpt -verbose 1

# The 1.0 fill stays: no cell moved, so no gap is new.
check_placement
write_db $::env(ECO_RESULTS)/6_1_eco.odb
write_sdc $::env(ECO_RESULTS)/6_1_eco.sdc
