# The hub's logic column carries the eight banks' buses and every slice port group. Detailed
# routing closed it with no marker where global routing asked for up to 138% of the derated
# tracks, so the global router keeps 15% of each layer in reserve here instead of 25%.
set_global_routing_layer_adjustment $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) 0.15
set_routing_layers -clock $::env(MIN_CLK_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
