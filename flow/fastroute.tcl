# Routing capacity by layer as placement sees it: the platform's 25% of the tracks kept back, 10% on M6
#
# Over the SRAMs M1 to M4 are blocked, so M6 is the only horizontal layer across the macro band and
# carries most of the 513 pass-through wires there. Those are long straight wires with no pin on the
# way, so M6 keeps 90% of its tracks. With 25% on M6 too, global routing ended with 3,423 overflowing
# gcell edges, 2,991 of them on M6 (run p6).
set_global_routing_layer_adjustment $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) 0.25
set_global_routing_layer_adjustment M6 0.10
set_routing_layers -clock $::env(MIN_CLK_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
