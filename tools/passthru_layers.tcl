# Pass-through nets held to M5-M7 for both routers; buffers added later on such a net take the range over
source $::env(MCE_ROOT)/flow/passthru_nets.tcl
lassign [passthru_nets [ord::get_db_block]] chains through
if {!$chains} {
  error "passthru_layers.tcl: no path from u_passthru.stage1_* to u_passthru.stage2_*"
}
set_net_routing -layers M5-M7 [lmap net $through {get_nets [$net getName]}]
puts "passthru_layers.tcl: $chains pass-through paths in [llength $through] nets on M5 to M7"
