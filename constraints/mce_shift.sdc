# mce_top, scan shift mode (ps, fF)

# Clocks, both at 100 MHz from the tester
create_clock -name core_clk -period 10000 [get_ports core_clk]
set_clock_uncertainty -setup 21 [get_clocks core_clk]
set_clock_uncertainty -hold 8 [get_clocks core_clk]
create_clock -name hclk -period 10000 [get_ports hclk]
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

# Shift: every flop loads its scan input, every clock gate is held open and the port reset gates pass
# core_rst_n straight through.
set_case_analysis 1 [get_ports scan_mode]
set_case_analysis 1 [get_ports scan_en]

# The tester holds core_rst_n high while it shifts. Timed as a core_clk input instead, it reached the
# hclk side's reset synchronizer under the crossing bound of one core period behind a 3 ns input delay.
set_case_analysis 1 [get_ports core_rst_n]

# Drivers and loads
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 5 [all_outputs]

source /opt/signoff/sdc.tcl
set core_outside [at_mean_arrival core_clk]
set fabric_outside [at_mean_arrival hclk]

# Ports on hclk: the AHB-Lite slave and chain 39
set fabric_inputs [get_ports {ahb_hresetn ahb_hsel ahb_haddr[*] ahb_htrans[*] ahb_hwrite ahb_hsize[*] ahb_hwdata[*] ahb_hready scan_in[39]}]
set fabric_outputs [get_ports {ahb_hreadyout ahb_hrdata[*] ahb_hresp scan_out[39]}]
set_input_delay {*}$fabric_outside -max 3000 $fabric_inputs
set_input_delay {*}$fabric_outside -min 0 $fabric_inputs
set_output_delay {*}$fabric_outside -max 3000 $fabric_outputs
set_output_delay {*}$fabric_outside -min 0 $fabric_outputs

# Every other port on core_clk
set core_scan_in {}
set core_scan_out {}
for {set chain 0} {$chain < 39} {incr chain} {
  lappend core_scan_in "scan_in\[$chain\]"
  lappend core_scan_out "scan_out\[$chain\]"
}
set core_inputs [get_ports [concat {ref0_req_ready ref0_rsp_valid ref0_rsp_data[*] ref1_req_ready ref1_rsp_valid ref1_rsp_data[*] src_valid src_data[*] mot_valid mot_data[*] dec_ready recon_in_valid recon_in_data[*]} $core_scan_in]]
set core_outputs [get_ports [concat {ref0_req_valid ref0_req_x[*] ref0_req_y[*] ref0_req_ref[*] ref0_rsp_ready ref1_req_valid ref1_req_x[*] ref1_req_y[*] ref1_req_ref[*] ref1_rsp_ready src_ready mot_ready dec_valid dec_data[*] recon_out_valid recon_out_data[*]} $core_scan_out]]
set_input_delay {*}$core_outside -max 3000 $core_inputs
set_input_delay {*}$core_outside -min 0 $core_inputs
set_output_delay {*}$core_outside -max 3000 $core_outputs
set_output_delay {*}$core_outside -min 0 $core_outputs

# hclk and core_clk stay asynchronous in shift, since they come from two tester channels. Crossings keep
# the functional bound of one core period and no hold check.
set_max_delay 694 -ignore_clock_latency -from [get_clocks hclk] -to [get_clocks core_clk]
set_false_path -hold -from [get_clocks hclk] -to [get_clocks core_clk]

# The same for the crossings back to hclk.
set_max_delay 694 -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks hclk]
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks hclk]
