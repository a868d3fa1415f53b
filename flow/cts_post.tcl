# After the clock tree: SRAMs on the register tree, leaf nets kept off the SRAMs, the SDC again
# against the built tree, and timing repair at both corners

source $::env(MCE_ROOT)/flow/sram_clocks.tcl
source $::env(MCE_ROOT)/flow/clock_split.tcl

# Port budgets now count from the tree's mean arrival.
set ::clock_tree_built 1
source $::env(MCE_SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement
puts "cts_post.tcl: before repair"
report_worst_slack -max
report_worst_slack -min
report_tns

repair_timing_helper
detailed_placement
check_placement -verbose
estimate_parasitics -placement
puts "cts_post.tcl: after repair"
report_worst_slack -max
report_worst_slack -min
report_tns
