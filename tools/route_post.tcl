# After detailed routing: timing repair on the extracted layout
#
# The last repair ran on the global-route estimates, which put the clock about 130 ps later than
# extraction does, and hold then failed by 38 ps at SS and 29 ps at FF on the routed layout (run p15).
# The routes that the repair changes are checked again into the flow's DRC report.
repair_routed_timing -rounds 3 -hold_margin 5 -extract_args [list -ext_model_file $::env(RCX_RULES)] \
  -route_args [list -output_drc $::env(REPORTS_DIR)/5_route_drc.rpt]
