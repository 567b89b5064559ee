# The hub's logic column carries the eight banks' buses and every slice port group. Detailed
# routing closed it with no marker where global routing asked for up to 138% of the derated
# tracks, so the global router keeps 15% of each layer in reserve here instead of 25%.
set_global_routing_layer_adjustment $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) 0.15
# Over the banks only M5 to M7 are open, and every net between the column and the bank tops
# turns between M6 and the vertical layers at the banks' pin faces, where the overflow of the
# 52.272 um trial stood (M6, one track over the reserve on each edge). M6 and M7 carry no cell
# pins, only straight runs and via stacks, so they keep 5% in reserve.
set_global_routing_layer_adjustment M6 0.05
set_global_routing_layer_adjustment M7 0.05
set_routing_layers -clock $::env(MIN_CLK_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
