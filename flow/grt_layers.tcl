# Global routing capacity before the global route: 5% of each layer's tracks kept back
#
# The platform's 25% stays for placement (fastroute.tcl), which spreads cells by it. For the route
# itself it left 249 overflowing gcell edges that all had free tracks (run p7). 15% left 13 edges after
# the repair (p13), 10% with 5% on M2 none (p15) but 6 on later RTL (p16), on M2 and M4 beside the SRAM
# pin walls and on M6 over the SRAMs. With 5% the route of run p19 ended without overflow and the router
# with 0 violations. The CI run
# of 08d185f left one M6 edge over the collocated store at 9 tracks on 8, with free tracks, which the
# detailed route takes (Makefile). Keeping no M6 tracks back instead left 4,278 router violations over
# the SRAMs (CI run of 6dc69d7), since the router needs that room beside the straps and the vias.
set_global_routing_layer_adjustment $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) 0.05

# Pass-through on M5 to M7, so that it crosses the macro band on M6, the only horizontal layer there
# above the SRAMs. Left free, 58% of its wire took M2 to M5 and M7 in the band and crowded the die's
# margin under the SRAMs (run p8). The router's own setting for a net's layers is in tools/.
source $::env(MCE_ROOT)/tools/passthru_layers.tcl
