# Global routing capacity by layer
# With 0.25 on every layer, global routing put half of M2 and M3 to use and
# left M4 to M7 at 16 to 33% (run 11), and detailed routing still had 5,731
# violations after three passes, mostly on M2 and M3 beside the pins. The
# lower layers therefore count at less capacity, which sends longer nets
# up. Placement keeps the floorplan's flat setting.
set_global_routing_layer_adjustment M2 0.55
set_global_routing_layer_adjustment M3 0.45
# M7 keeps M6's value, since its reserved tracks are already blocked.
set_global_routing_layer_adjustment M4-M7 0.20
