# Global routing layers and capacity
# The routing blockages over the chip top's M7 tracks already take a third of
# the M7 capacity in global routing (285,041 to 185,338 resources on a test
# placement), so M7 counts at two thirds with the same adjustment as the rest.
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
  -clock $::env(MIN_CLK_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
set_global_routing_layer_adjustment $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) 0.25
