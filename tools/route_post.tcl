# After detailed routing: timing repair on the extracted layout
#
# The last repair ran on the global-route estimates, and hold failed by 38 ps at SS and 29 ps at FF on
# the routed layout of run p15. The routes that the repair changes are checked again into the flow's DRC
# report. With three rounds alone, 28 pins were left over the slew limit on long nets (run p19), so the
# rounds for limits come on top, and the pass-through keeps its layer range for the nets it reroutes.
# Hold aims at 5 ps here; the repairs before routing keep more in hand (HOLD_SLACK_MARGIN). Aimed at
# 10 ps, it ran 12 rounds without lifting hold over 7.7 ps, and left the route with shorts (run p28,
# with a tree of three buffer sizes; which change caused the shorts was not separated).
source $::env(MCE_ROOT)/tools/passthru_layers.tcl
repair_routed_timing -rounds 3 -more_rounds -hold_margin 5 -extract_args [list -ext_model_file $::env(RCX_RULES)] \
  -design_args [list -slew_margin 20 -cap_margin 20] -route_args [list -output_drc $::env(REPORTS_DIR)/5_route_drc.rpt]
