# ROUTING LAYERS
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
set_routing_layers -clock $::env(MIN_CLK_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)

# LAYER ADJUSTMENTS
# The layers with cell pins keep the platform's reserve of a quarter of their tracks. M5 and M7 carry the spine's
# long straight runs, which need no pin access, so the router may count on 90% of their tracks. With a quarter on
# every layer the spine beside the south pair's pins overflowed by 3,754 tracks.
set_global_routing_layer_adjustment M2-M4 0.25
set_global_routing_layer_adjustment M5 0.10
set_global_routing_layer_adjustment M6 0.25
set_global_routing_layer_adjustment M7 0.10
