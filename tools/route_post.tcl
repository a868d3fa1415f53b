# After detailed routing: timing repair on the extracted layout
#
# The last repair ran on the global-route estimates, and hold failed by 38 ps at SS and 29 ps at FF on
# the routed layout of run p15. The routes that the repair changes are checked again into the flow's DRC
# report. With three rounds alone, 28 pins were left over the slew limit on long nets (run p19), so the
# rounds for limits come on top, and the pass-through keeps its layer range for the nets it reroutes.
# Hold aims at 10 ps: at 5 ps, sign-off read +0.59 ps at FF (scan_in[16] into u_source.write_data[31])
# where the flow read +5.9 ps (run p26).
source $::env(MCE_ROOT)/tools/passthru_layers.tcl
repair_routed_timing -rounds 3 -more_rounds -hold_margin 10 -extract_args [list -ext_model_file $::env(RCX_RULES)] \
  -design_args [list -slew_margin 20 -cap_margin 20] -route_args [list -output_drc $::env(REPORTS_DIR)/5_route_drc.rpt]
