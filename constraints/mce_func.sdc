# mce_top, functional mode (ps, fF)

# core_clk
create_clock -name core_clk -period 694 [get_ports core_clk]
set_clock_uncertainty -setup 21 [get_clocks core_clk]
set_clock_uncertainty -hold 8 [get_clocks core_clk]

# hclk
create_clock -name hclk -period 2000 [get_ports hclk]
set_clock_uncertainty -setup 21 [get_clocks hclk]
set_clock_uncertainty -hold 8 [get_clocks hclk]

# On-chip variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# The SRAM views are typical only, so their cells get twice the derate.
set_timing_derate -early -cell_delay 0.90 [get_lib_cells {*/fakeram_256x64 */fakeram7_128x64 */fakeram_256x128}]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells {*/fakeram_256x64 */fakeram7_128x64 */fakeram_256x128}]

# Test mode is off in this mode.
set_case_analysis 0 [get_ports scan_mode]

# Shift is off in this mode. The layout flow sets MCE_SCAN_EN_FREE to leave scan_en free, so that the
# scan paths are timed and get hold repair there too.
if {![info exists ::env(MCE_SCAN_EN_FREE)]} {
  set_case_analysis 0 [get_ports scan_en]
}

# Drivers and loads
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 5 [all_outputs]

source /opt/signoff/sdc.tcl
set core_outside [at_mean_arrival core_clk]
set fabric_outside [at_mean_arrival hclk]

# Reference cache, north edge
set ref_inputs [get_ports {ref0_req_ready ref0_rsp_valid ref0_rsp_data[*] ref1_req_ready ref1_rsp_valid ref1_rsp_data[*]}]
set ref_outputs [get_ports {ref0_req_valid ref0_req_x[*] ref0_req_y[*] ref0_req_ref[*] ref0_rsp_ready ref1_req_valid ref1_req_x[*] ref1_req_y[*] ref1_req_ref[*] ref1_rsp_ready}]
set_input_delay {*}$core_outside -max 280 $ref_inputs
set_input_delay {*}$core_outside -min 0 $ref_inputs
set_output_delay {*}$core_outside -max 280 $ref_outputs
set_output_delay {*}$core_outside -min 0 $ref_outputs

# Source luma, south edge
set src_inputs [get_ports {src_valid src_data[*]}]
set_input_delay {*}$core_outside -max 310 $src_inputs
set_input_delay {*}$core_outside -min 0 $src_inputs
set_output_delay {*}$core_outside -max 310 [get_ports src_ready]
set_output_delay {*}$core_outside -min 0 [get_ports src_ready]

# Decoder motion, south edge
set mot_inputs [get_ports {mot_valid mot_data[*]}]
set_input_delay {*}$core_outside -max 380 $mot_inputs
set_input_delay {*}$core_outside -min 0 $mot_inputs
set_output_delay {*}$core_outside -max 380 [get_ports mot_ready]
set_output_delay {*}$core_outside -min 0 [get_ports mot_ready]

# Decision records, east edge
set dec_outputs [get_ports {dec_valid dec_data[*]}]
set_input_delay {*}$core_outside -max 280 [get_ports dec_ready]
set_input_delay {*}$core_outside -min 0 [get_ports dec_ready]
set_output_delay {*}$core_outside -max 280 $dec_outputs
set_output_delay {*}$core_outside -min 0 $dec_outputs

# Reconstructed-pixel pass-through, west in and east out
set recon_inputs [get_ports {recon_in_valid recon_in_data[*]}]
set recon_outputs [get_ports {recon_out_valid recon_out_data[*]}]
set_input_delay {*}$core_outside -max 350 $recon_inputs
set_input_delay {*}$core_outside -min 0 $recon_inputs
set_output_delay {*}$core_outside -max 350 $recon_outputs
set_output_delay {*}$core_outside -min 0 $recon_outputs

# AHB-Lite slave on hclk. ahb_hresetn is released synchronously to hclk, so it is timed like the other inputs.
set ahb_inputs [get_ports {ahb_hresetn ahb_hsel ahb_haddr[*] ahb_htrans[*] ahb_hwrite ahb_hsize[*] ahb_hwdata[*] ahb_hready}]
set ahb_outputs [get_ports {ahb_hreadyout ahb_hrdata[*] ahb_hresp}]
set_input_delay {*}$fabric_outside -max 1000 $ahb_inputs
set_input_delay {*}$fabric_outside -min 0 $ahb_inputs
set_output_delay {*}$fabric_outside -max 1000 $ahb_outputs
set_output_delay {*}$fabric_outside -min 0 $ahb_outputs

# Scan ports. Chain 39 shifts on hclk, the others on core_clk. Nothing uses them in this mode, so they
# get a plain half-period budget.
set core_scan_in {}
set core_scan_out {}
for {set chain 0} {$chain < 39} {incr chain} {
  lappend core_scan_in "scan_in\[$chain\]"
  lappend core_scan_out "scan_out\[$chain\]"
}
set core_scan_in [get_ports $core_scan_in]
set core_scan_out [get_ports $core_scan_out]
set_input_delay {*}$core_outside -max 347 $core_scan_in
set_input_delay {*}$core_outside -min 0 $core_scan_in
set_output_delay {*}$core_outside -max 347 $core_scan_out
set_output_delay {*}$core_outside -min 0 $core_scan_out
set_input_delay {*}$fabric_outside -max 1000 [get_ports {scan_in[39]}]
set_input_delay {*}$fabric_outside -min 0 [get_ports {scan_in[39]}]
set_output_delay {*}$fabric_outside -max 1000 [get_ports {scan_out[39]}]
set_output_delay {*}$fabric_outside -min 0 [get_ports {scan_out[39]}]

# core_rst_n is asynchronous: it enters the core through a two-flop synchronizer and clears the stream
# handshake gate at once. Its paths get a bound of one core period in place of an edge, and no hold check.
set_max_delay 694 -ignore_clock_latency -from [get_ports core_rst_n]
set_false_path -hold -from [get_ports core_rst_n]

# The gate drops the handshake outputs through the reset arc of its flops (RESETN to QN, a preset arc in
# the library, since the flop holds its state inverted). The timer leaves preset and clear arcs out
# unless told, and without them the drop was not timed: with them, dec_valid fell 482 ps after the pin,
# 68 ps past the bound above less its output budget, in a layout timed without them.
set sta_preset_clear_arcs_enabled 1

# hclk and core_clk are asynchronous. Every crossing ends on an mce_sync first stage, or on data held
# stable behind the handshake that such a synchronizer qualifies, so each gets a bound of one core period
# and no hold check.
set_max_delay 694 -ignore_clock_latency -from [get_clocks hclk] -to [get_clocks core_clk]
set_false_path -hold -from [get_clocks hclk] -to [get_clocks core_clk]

# The same for the status and handshake crossings back to hclk.
set_max_delay 694 -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks hclk]
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks hclk]
