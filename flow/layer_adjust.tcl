# Global-route layer adjustments, read by placement and global route

# The first passes kept 0.15 on every layer, so the global route packed M2 to
# M4 to 37 to 49% and left M5 to M7 at 3 to 21%, while the detailed route
# stalled at 31,570 violations, most of them M2 to M4 end-of-line keep-outs
# in channel 0's and channel 1's queues (runs/12). The lower layers also
# carry the cells' pin access and the M2 rails, so they get less of their
# tracks and the route moves up.
set_global_routing_layer_adjustment M2 0.45
set_global_routing_layer_adjustment M3 0.35
set_global_routing_layer_adjustment M4 0.25
set_global_routing_layer_adjustment M5-M7 0.15
