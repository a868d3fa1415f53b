# Global routing capacity before the global route: 5% of each layer's tracks kept back, none on M6
#
# The platform's 25% stays for placement (fastroute.tcl), which spreads cells by it. For the route
# itself it left 249 overflowing gcell edges that all had free tracks (run p7), 15% left 9. With the
# pass-through held to M5-M7 and the south pins in the gaps, 15% left 13 edges after the repair, each
# short by one track beside the top of the above-row store; 10% left one, on M2 in the die's margin
# under the west source store, and 5% on M2 none (runs p13 to p15). The margin holds no cell pins, but
# the router takes no adjustment for a region alone, so M2 keeps 5% everywhere.
#
# On the RTL of f61dd64 (run p16) 10% left 6 edges after the repair, four on M6 over the SRAMs and the
# rest on M2 and M4 beside the SRAM pin walls, each one track over and all with free tracks. With 5% on
# M4 and M6 as well, one vertical edge was left at the pin wall of the list store (run p19, first try),
# again with free tracks, so every layer now keeps 5%.
#
# Over the SRAMs M6 is the only horizontal layer, with 9 tracks to a gcell, and the 5% took one of them:
# the CI run of commit 08d185f left one edge there at 9 on a capacity of 8 (x = 160.7 um, the west edge
# of the collocated store). M6 holds no cell pins, only long runs and the vias of M5 and M7, so it keeps
# nothing back.
set_global_routing_layer_adjustment $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) 0.05
set_global_routing_layer_adjustment M6 0

# Pass-through on M5 to M7, so that it crosses the macro band on M6, the only horizontal layer there
# above the SRAMs. Left free, 58% of its wire took M2 to M5 and M7 in the band and crowded the die's
# margin under the SRAMs (run p8). The router's own setting for a net's layers is in tools/.
source $::env(MCE_ROOT)/tools/passthru_layers.tcl
