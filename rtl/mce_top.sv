module mce_top #(
  parameter int COLUMNS = 16
) (
  // clocks, resets and test
  input  logic          core_clk,
  input  logic          hclk,
  input  logic          core_rst_n,
  input  logic          scan_mode,
  input  logic          scan_en,
  input  logic [39:0]   scan_in,
  output logic [39:0]   scan_out,

  // reference cache, list 0
  output logic          ref0_req_valid,
  input  logic          ref0_req_ready,
  output logic [13:0]   ref0_req_x,
  output logic [13:0]   ref0_req_y,
  output logic [2:0]    ref0_req_ref,
  input  logic          ref0_rsp_valid,
  output logic          ref0_rsp_ready,
  input  logic [255:0]  ref0_rsp_data,

  // reference cache, list 1
  output logic          ref1_req_valid,
  input  logic          ref1_req_ready,
  output logic [13:0]   ref1_req_x,
  output logic [13:0]   ref1_req_y,
  output logic [2:0]    ref1_req_ref,
  input  logic          ref1_rsp_valid,
  output logic          ref1_rsp_ready,
  input  logic [255:0]  ref1_rsp_data,

  // source luma
  input  logic          src_valid,
  output logic          src_ready,
  input  logic [127:0]  src_data,

  // decoder motion
  input  logic          mot_valid,
  output logic          mot_ready,
  input  logic [127:0]  mot_data,

  // decision records
  output logic          dec_valid,
  input  logic          dec_ready,
  output logic [127:0]  dec_data,

  // AHB-Lite slave
  input  logic          ahb_hresetn,
  input  logic          ahb_hsel,
  input  logic [11:0]   ahb_haddr,
  input  logic [1:0]    ahb_htrans,
  input  logic          ahb_hwrite,
  input  logic [2:0]    ahb_hsize,
  input  logic [31:0]   ahb_hwdata,
  input  logic          ahb_hready,
  output logic          ahb_hreadyout,
  output logic [31:0]   ahb_hrdata,
  output logic          ahb_hresp,

  // reconstructed-pixel pass-through
  input  logic          recon_in_valid,
  input  logic [511:0]  recon_in_data,
  output logic          recon_out_valid,
  output logic [511:0]  recon_out_data
);

endmodule
