# Routing layers and global-route capacity, read by the floorplan, placement
# and routing steps. Clock nets above the last buffer level (those that reach
# no register or macro clock pin) keep to M6 and M7.
set_global_routing_layer_adjustment $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) 0.25
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
  -clock $::env(MIN_CLK_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
