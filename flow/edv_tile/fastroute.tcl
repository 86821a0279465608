# Global routing layers and adjustments

# The first detailed route, with the platform's 0.25 on every layer, left
# 14,210 violations after its first pass, almost all on M2 and M3, which
# global routing had filled to half while M5 carried 16%. M2 and M3 keep a
# larger reserve for the cells' pins, so more of the wiring goes up.
set_global_routing_layer_adjustment M2 0.5
set_global_routing_layer_adjustment M3 0.4
set_global_routing_layer_adjustment M4 0.2
set_global_routing_layer_adjustment M5 0.1
set_routing_layers -clock M2-M5
set_routing_layers -signal M2-M5
