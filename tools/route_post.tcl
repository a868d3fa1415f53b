# After detailed routing: timing repair on the extracted layout
#
# The last repair ran on the global-route estimates, and hold failed by 38 ps at SS and 29 ps at FF on
# the routed layout of run p15. The routes that the repair changes are checked again into the flow's DRC
# report. With three rounds alone, 28 pins were left over the slew limit on long nets (run p19), so the
# rounds for limits come on top, and the pass-through keeps its layer range for the nets it reroutes.
# Setup aims 10 ps above zero: sign-off's extraction of run p25 read the input ports' registers 6 to
# 9 ps later than the flow's, and 179 endpoints missed by up to 9.1 ps at SS where the flow saw one.
source $::env(MCE_ROOT)/tools/passthru_layers.tcl
repair_routed_timing -rounds 3 -more_rounds -setup_margin 10 -hold_margin 5 -extract_args [list -ext_model_file $::env(RCX_RULES)] \
  -design_args [list -slew_margin 20 -cap_margin 20] -route_args [list -output_drc $::env(REPORTS_DIR)/5_route_drc.rpt]
