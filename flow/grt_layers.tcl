# Global routing capacity before the global route: 15% of each layer's tracks kept back, 10% on M6
#
# The platform's 25% stays for placement (fastroute.tcl), which spreads cells by it. For the route
# itself it left 249 overflowing gcell edges that all had free tracks (run p7), mostly at the SRAM pin
# walls and on M6 over the macro band; 15% left 9.
set_global_routing_layer_adjustment $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) 0.15
set_global_routing_layer_adjustment M6 0.10
