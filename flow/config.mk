# mce_top on ASAP7, read by the flow's Makefile as DESIGN_CONFIG.
# MCE_ROOT and MCE_NETLIST come from the top-level Makefile.

export DESIGN_NAME = mce_top
export DESIGN_NICKNAME = mce
export PLATFORM = asap7

# Netlist and constraints
export SYNTH_NETLIST_FILES = $(MCE_NETLIST)
export SDC_FILE = $(MCE_ROOT)/constraints/mce_func.sdc
export MCE_SCAN_EN_FREE = 1

# Cells: RVT is the main flavour (taps, ties, fill), LVT and SLVT are there for repair.
export ASAP7_USE_VT = RVT LVT SLVT

# SRAMs
MCE_MACROS = fakeram_256x64 fakeram7_128x64 fakeram_256x128
export ADDITIONAL_LEFS = $(foreach macro,$(MCE_MACROS),$(PLATFORM_DIR)/lef/$(macro).lef)
export ADDITIONAL_LIBS = $(foreach macro,$(MCE_MACROS),$(PLATFORM_DIR)/lib/NLDM/$(macro).lib)

# Wire parasitics: the platform's layer values, then the extraction rules, so that estimates on global
# routes foretell extraction (flow/parasitics.tcl)
export LAYER_PARASITICS_FILE = $(MCE_ROOT)/tools/parasitics.tcl

# Corners: setup at SS, hold at FF
export CORNERS = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)

# Floorplan: the outline frozen with the RTL at commit bcba0ef. It was derived from that netlist's cell
# area (16,335.3 um2 with every flop counted as its scan twin) and the SRAMs' (9,149.2 um2) at 62%
# utilization, 1.6 wide to 1 high, with a margin of 2.16 um all round, snapped to rows and sites
# (flow/die.tcl, which the floorplan stage still runs and reports against this outline).
export DIE_AREA = 0 0 262.224 163.890
export CORE_AREA = 2.16 2.16 260.064 161.730
export FOOTPRINT_TCL = $(MCE_ROOT)/flow/pins.tcl
export POST_FLOORPLAN_TCL = $(MCE_ROOT)/flow/scan_swap.tcl
export MACRO_PLACEMENT_TCL = $(MCE_ROOT)/flow/macros.tcl
export MACRO_ROWS_HALO_X = 1.08
export MACRO_ROWS_HALO_Y = 1.08
export POST_TAPCELL_TCL = $(MCE_ROOT)/flow/regions.tcl
export PDN_TCL = $(MCE_ROOT)/flow/pdn.tcl

# Routing: signals on M2 to M7, M8 and M9 carry power only
export MIN_ROUTING_LAYER = M2
# Clock trunk nets (those that reach no register or SRAM clock pin) on M6 and M7. The detailed router
# put 99% of their wire there in run p28 (clknet_1_0__f_core_clk: 108.9 of 109.3 um), while global
# routing, free to use M4 to M7, put 60% on M4 and M5, and the delays estimated on those routes made the
# clock late by up to 40 ps against extraction.
export MIN_CLK_ROUTING_LAYER = M6
export MAX_ROUTING_LAYER = M7

# Placement
export PLACE_DENSITY = 0.68

# Slew and load repairs keep a fifth of each limit in hand. The repairs before detailed routing size
# buffers on estimates, and in run p19 28 pins on the pass-through's long nets came out up to 37% over
# the slew limit once routed and extracted.
export SLEW_MARGIN = 20
export CAP_MARGIN = 20
export POST_GLOBAL_PLACE_TCL = $(MCE_ROOT)/flow/scan_stitch.tcl
export POST_DETAIL_PLACE_TCL = $(MCE_ROOT)/flow/place_post.tcl
export SKIP_REPORT_METRICS = 1

# Clock tree: balanced, with pin slew bounded at SS, for 60 ps of clock-pin slew at TT. The hooks drop
# the placement regions and hang the SRAMs on the register tree, read the SDC again against the built
# tree and repair timing at both corners.
# A skew limit of 0 asks for no skew on purpose, and the timing repairs then leave the tree as built.
# With a limit of 30 ps the repairs after the tree delayed port registers' clocks for their input
# paths: sign-off read u_cost.half_sum[1] 135 ps after the mean, where 34.7 ps is allowed (run p25).
# The tree is built of BUFx12f in SLVT alone. Chosen by the builder, cells of the main flavour gave
# 10 to 11 levels and 437 to 459 ps of insertion (run p25), and the 5% derates on that insertion cost
# each port path about 22 ps. With BUFx16f and BUFx24 in the list as well, the routed layout had 59
# pins at or over the slew and load limits (kept in hand by a fifth) where BUFx12f alone had none, and
# the routed repair's rounds left the route with shorts (run p28, whose routed repair also aimed at
# 10 ps of hold; which of the two changes caused it was not separated).
export CTS_ARGS = -max_skew 0 -max_slew 40 -buf_list BUFx12f_ASAP7_75t_SL
export SKIP_CTS_REPAIR_TIMING = 1
export PRE_CTS_TCL = $(MCE_ROOT)/flow/cts_pre.tcl
export POST_CTS_TCL = $(MCE_ROOT)/flow/cts_post.tcl
export MCE_SDC = $(MCE_ROOT)/constraints/mce_func.sdc
# Hold is repaired to 15 ps before routing: with 10 ps, sign-off read +0.59 ps at FF (scan_in[16]
# into u_source.write_data[31]) where the flow read +5.9 ps after routing (run p26).
export HOLD_SLACK_MARGIN = 15

# Global route: a route with overflow is kept and reported, and detailed routing waits for one without.
# Setup and hold are repaired again on the global routes.
# Nets are routed without weight by slack. With it, the nets of the paths that still miss by up to
# 450 ps took the die's 2.16 um margin under the SRAMs as a lane across the macro band, and global
# routing ended with 85 overflowing edges there; without it, 2 (run p10).
export GLOBAL_ROUTE_ARGS = -critical_nets_percentage 0 -congestion_iterations 30 -congestion_report_iter_step 5 -verbose \
	-allow_congestion
export SKIP_INCREMENTAL_REPAIR = 0
export POST_GLOBAL_ROUTE_TCL = $(MCE_ROOT)/flow/congestion.tcl
export FASTROUTE_TCL = $(MCE_ROOT)/flow/fastroute.tcl
export PRE_GLOBAL_ROUTE_TCL = $(MCE_ROOT)/flow/grt_layers.tcl

# Detailed route, then timing repair on the extracted layout
export POST_DETAIL_ROUTE_TCL = $(MCE_ROOT)/tools/route_post.tcl
