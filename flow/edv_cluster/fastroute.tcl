# Global routing layers and adjustments

# M6 is the only east-west layer over a tile and M7 the only north-south one,
# and the tiles leave them free but for their straps, so they keep their full
# capacity. The lower layers keep the platform's reserve for pin access.
set_global_routing_layer_adjustment M2-M5 0.25
set_global_routing_layer_adjustment M6-M7 0.0
set_routing_layers -clock M2-M7
set_routing_layers -signal M2-M7
