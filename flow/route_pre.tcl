# Before global and detailed routing: the clock trunk nets get the router's
# own per-net layer rule, where the tool layer gives one, on top of
# set_routing_layers -clock.
if {[info exists ::env(CLOCK_TRUNK_TCL)]} {
  source $::env(CLOCK_TRUNK_TCL)
}

# Estimates that forecast extraction, as for the tree
if {[info exists ::env(WIRE_ESTIMATE_TCL)]} {
  source $::env(WIRE_ESTIMATE_TCL)
}
