# Wire parasitics for every stage of the flow, in place of the platform's layer values alone.
#
# The platform's per-layer resistance and capacitance are a fit made on other designs. Estimated on the
# global routes with those values, core_clk reached its registers at 339 to 403 ps at SS (mean 361),
# where extraction of the routed layout gave 305 to 354 ps (mean 319, run p28). The repair after global
# routing then padded hold for clocks that came out up to 60 ps earlier once routed (run p29). With the
# extraction rules read after the layer values, the estimates on the same routes foretell extraction:
# mean 330 ps, and 326 ps with the trunk nets on M6 and M7 as the detailed router routes them. The
# placement estimates, taken from the platform's values for clock and signal wires, are unchanged
# by the rules (271.97 ps to one register of the same tree with and without them).
# -flow keeps the rules in force where a step of the flow sources the platform's values again.
source $::env(PLATFORM_DIR)/setRC.tcl
set_extraction_rules_file -flow $::env(RCX_RULES)
