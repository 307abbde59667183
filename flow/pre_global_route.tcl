# reserves for global routing, in place of the floorplan's
# Metal4 and Metal5 hold no cell pins, so global routing keeps no room on them for pin access. Vertical tracks are
# what the mouths of the memory band lack, the north-east corner's most, and the floorplan's 0.15 took that share
# of Metal4 there. Metal2 and Metal3 keep less than the floorplan's 0.65 and 0.5: where the north-east corner meets
# lane 0 beside the last memory, routes that turn round the memories' corners overflowed the reserve by a track or
# two in a few gcells until Metal2 kept 0.5 and Metal3 0.3 (runs 007 and 009). The router still ends clean.
set_global_routing_layer_adjustment Metal2 0.5
set_global_routing_layer_adjustment Metal3 0.3
set_global_routing_layer_adjustment Metal4-Metal5 0.0
