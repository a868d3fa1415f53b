# After detailed placement: setup repair on the placed estimates, with ideal clocks, before the tree.
# Without it the placed layout of run p20 missed by 59.8 ps at SS (the columns' vertical sums, the
# decision fold and the cost lanes), and only the repair after the tree closed it. Hold waits for the
# tree, since ideal clocks say nothing of it. The repair keeps the buffers that stand: it took out the
# input buffer of src_valid, and sign-off wants a buffer at every port (run p25).

estimate_parasitics -placement
puts "place_post.tcl: before repair"
report_worst_slack -max
report_tns

repair_timing -setup -repair_tns 100 -skip_buffer_removal
detailed_placement
check_placement -verbose
estimate_parasitics -placement
puts "place_post.tcl: after repair"
report_worst_slack -max
report_worst_slack -min
report_tns
