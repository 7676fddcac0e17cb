# Routing layers and global-route capacity, read by the floorplan, placement
# and routing steps. Clock nets above the last buffer level (those that reach
# no register or macro clock pin) keep to M6 and M7.
#
# M2 to M4 keep a quarter of their tracks for pin access. M5 to M7 carry long
# routes, and over the macros nothing below needs them, so they keep a tenth;
# at a quarter, M6 over the macros showed an overflow that detailed routing
# then closed without a fault.
set_global_routing_layer_adjustment $::env(MIN_ROUTING_LAYER)-M4 0.25
set_global_routing_layer_adjustment M5-$::env(MAX_ROUTING_LAYER) 0.10
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
  -clock $::env(MIN_CLK_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
