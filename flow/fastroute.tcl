# Global route layers and reserves

# M6 and M7 carry long straight runs over the banks and no pin access, so they keep a
# smaller reserve than the layers below, where the router needs room to reach the pins.
set_global_routing_layer_adjustment M2-M5 0.25
set_global_routing_layer_adjustment M6-M7 0.10
set_routing_layers -clock $::env(MIN_CLK_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
