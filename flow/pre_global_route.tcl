# upper layers without reserve
# Metal4 and Metal5 hold no cell pins, so global routing keeps no room on them for pin access. Vertical tracks are
# what the mouths of the memory band lack, the north-east corner's most, and the floorplan's 0.15 took that share
# of Metal4 there. Metal2 and Metal3 keep their shares for the pins.
set_global_routing_layer_adjustment Metal4-Metal5 0.0
