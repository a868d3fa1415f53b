// Merge-candidate engine, top level: units and their wiring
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

  import mce_pkg::*;

  // core reset: the core's flops reset synchronously (the kit's scan flop has no reset pin), so the
  // reset asserts through the synchronizer as well as releasing through it.
  logic core_reset_n;

  mce_reset_sync #(.ASYNC_ASSERT(1'b0)) u_core_reset (
    .clk         (core_clk),
    .reset_n_in  (core_rst_n),
    .scan_mode   (scan_mode),
    .reset_n_out (core_reset_n)
  );

  // The stream handshake outputs on core_clk (the readies of mot_, src_ and the responses, the valids of
  // the requests and dec_) are gated by synchronizers of their own, which assert with the pin, so that
  // they drop as it falls; the core's flops take the core reset up to three edges later. Each gate
  // opens at most one edge after the core leaves reset, and no ready or valid register rises sooner
  // than one edge after that, so the gate is open by then. There is one gate for each interface, so
  // that each sits beside its own pins (one gate for all five, in a trial layout, drove pins on three
  // edges of the die and missed its output budget).
  logic       mot_reset_n;
  logic       src_reset_n;
  logic [1:0] ref_reset_n;
  logic       dec_reset_n;

  mce_reset_sync u_mot_reset (
    .clk         (core_clk),
    .reset_n_in  (core_rst_n),
    .scan_mode   (scan_mode),
    .reset_n_out (mot_reset_n)
  );

  mce_reset_sync u_src_reset (
    .clk         (core_clk),
    .reset_n_in  (core_rst_n),
    .scan_mode   (scan_mode),
    .reset_n_out (src_reset_n)
  );

  mce_reset_sync u_ref0_reset (
    .clk         (core_clk),
    .reset_n_in  (core_rst_n),
    .scan_mode   (scan_mode),
    .reset_n_out (ref_reset_n[0])
  );

  mce_reset_sync u_ref1_reset (
    .clk         (core_clk),
    .reset_n_in  (core_rst_n),
    .scan_mode   (scan_mode),
    .reset_n_out (ref_reset_n[1])
  );

  mce_reset_sync u_dec_reset (
    .clk         (core_clk),
    .reset_n_in  (core_rst_n),
    .scan_mode   (scan_mode),
    .reset_n_out (dec_reset_n)
  );

  // Chains are stitched in the layout.
  assign scan_out = '0;

  // configuration and status
  config_t cfg;
  logic    cfg_valid;
  logic    cfg_pending;
  logic    cfg_take;
  status_t status;
  status_t ahb_status;

  // ingest to the control
  logic              ctu_valid;
  logic              ctu_held;
  logic [6:0]        ingest_ctu_x;
  logic [6:0]        ingest_ctu_y;
  logic [15:0][19:0] residual;
  logic              ctu_release;
  logic              mot_rd_en;
  logic [7:0]        mot_rd_addr;
  motion_t           mot_rd_data;
  logic              col_rd_en;
  logic [4:0]        col_rd_addr;
  colocated_half_t   col_rd_l0;
  colocated_half_t   col_rd_l1;

  // source store
  logic         src_ctu_valid;
  logic         src_release;
  logic         src_rd_en;
  logic [7:0]   src_rd_addr;
  logic [127:0] src_rd_data;

  // CTU start and end
  logic       ctu_start;
  logic [6:0] ctu_x;
  logic [6:0] ctu_y;
  logic       ctu_done;

  // current lists
  logic [15:0]        exists16;
  logic [3:0]         exists32;
  logic               exists64;
  logic [2:0]         list_new;
  logic [2:0][1:0]    list_cu_x;
  logic [2:0][1:0]    list_cu_y;
  motion_t [2:0][4:0] list_motion;
  logic [2:0][4:0]    list_flagged;

  // decisions back to the list builder
  logic [2:0] decided;
  logic       decided16;
  logic [3:0] decided16_block;
  logic       decided16_skip;
  logic       decided16_release;
  logic       final32;
  logic [1:0] final32_quad;
  logic       final32_kept;
  logic       final32_release;
  logic       final64;
  logic       final64_kept;
  logic       context_done;
  logic       ctu_bank;

  // list store traffic of the decision writer
  logic        info_valid;
  logic        info_bank;
  logic [6:0]  info_addr;
  logic [63:0] info_data;
  logic        info_ready;
  logic        record_rd_en;
  logic        record_rd_bank;
  logic [6:0]  record_rd_addr;
  logic [63:0] record_rd_data;

  // strip jobs
  localparam int STRIP_BITS = ((64 + COLUMNS - 1) / COLUMNS > 4) ? 3 : 2;

  logic                  job_valid;
  logic                  job_ready;
  logic [1:0]            job_size;
  logic [1:0]            job_cu_x;
  logic [1:0]            job_cu_y;
  logic [STRIP_BITS-1:0] job_strip;
  logic                  job_first_strip;
  logic                  job_last_strip;
  logic                  job_first_candidate;
  logic [2:0]            job_merge_idx;
  motion_t               job_motion;
  logic [6:0]            job_ctu_x;
  logic [6:0]            job_ctu_y;

  // predicted rows
  logic                 row_valid;
  logic [1:0]           row_size;
  logic [2:0]           row_merge_idx;
  logic                 row_first;
  logic                 row_last;
  logic                 row_first_candidate;
  logic [7:0]           row_src_addr;
  logic [3:0]           row_src_offset;
  logic [4:0]           row_width;
  logic [8*COLUMNS-1:0] pred;

  // candidate results
  logic                 res_valid;
  logic [1:0]           res_size;
  logic [2:0]           res_merge_idx;
  logic [COST_BITS-1:0] res_cost;
  logic                 res_commit;
  logic                 res_abandoned;

  mce_passthru u_passthru (
    .clk       (core_clk),
    .in_valid  (recon_in_valid),
    .in_data   (recon_in_data),
    .out_valid (recon_out_valid),
    .out_data  (recon_out_data)
  );

  // A CTU is busy from its header on: in ingest until its records begin, then in the decision unit.
  assign ahb_status.ctu_count = status.ctu_count;
  assign ahb_status.busy      = status.busy | ctu_held;

  mce_ahb u_ahb (
    .hclk          (hclk),
    .ahb_hresetn   (ahb_hresetn),
    .ahb_hsel      (ahb_hsel),
    .ahb_haddr     (ahb_haddr),
    .ahb_htrans    (ahb_htrans),
    .ahb_hwrite    (ahb_hwrite),
    .ahb_hsize     (ahb_hsize),
    .ahb_hwdata    (ahb_hwdata),
    .ahb_hready    (ahb_hready),
    .ahb_hreadyout (ahb_hreadyout),
    .ahb_hrdata    (ahb_hrdata),
    .ahb_hresp     (ahb_hresp),
    .core_clk      (core_clk),
    .core_reset_n  (core_reset_n),
    .cfg           (cfg),
    .cfg_valid     (cfg_valid),
    .cfg_pending   (cfg_pending),
    .cfg_take      (cfg_take),
    .status        (ahb_status)
  );

  mce_ingest u_ingest (
    .clk           (core_clk),
    .reset_n       (core_reset_n),
    .port_reset_n  (mot_reset_n),
    .cfg           (cfg),
    .mot_valid     (mot_valid),
    .mot_ready     (mot_ready),
    .mot_data      (mot_data),
    .ctu_valid     (ctu_valid),
    .ctu_held      (ctu_held),
    .ctu_x         (ingest_ctu_x),
    .ctu_y         (ingest_ctu_y),
    .residual      (residual),
    .ctu_release   (ctu_release),
    .mot_rd_en     (mot_rd_en),
    .mot_rd_addr   (mot_rd_addr),
    .mot_rd_data   (mot_rd_data),
    .col_rd_en     (col_rd_en),
    .col_rd_addr   (col_rd_addr),
    .col_rd_l0     (col_rd_l0),
    .col_rd_l1     (col_rd_l1)
  );

  mce_source u_source (
    .clk           (core_clk),
    .reset_n       (core_reset_n),
    .port_reset_n  (src_reset_n),
    .src_valid     (src_valid),
    .src_ready     (src_ready),
    .src_data      (src_data),
    .src_ctu_valid (src_ctu_valid),
    .src_release   (src_release),
    .rd_en         (src_rd_en),
    .rd_addr       (src_rd_addr),
    .rd_data       (src_rd_data)
  );

  mce_sched #(
    .COLUMNS (COLUMNS)
  ) u_sched (
    .clk                 (core_clk),
    .rst_n               (core_reset_n),
    .cfg                 (cfg),
    .cfg_valid           (cfg_valid),
    .cfg_pending         (cfg_pending),
    .cfg_take            (cfg_take),
    .ctu_valid           (ctu_valid),
    .ingest_ctu_x        (ingest_ctu_x),
    .ingest_ctu_y        (ingest_ctu_y),
    .src_ctu_valid       (src_ctu_valid),
    .ctu_done            (ctu_done),
    .ctu_start           (ctu_start),
    .ctu_x               (ctu_x),
    .ctu_y               (ctu_y),
    .list_new            (list_new),
    .list_cu_x           (list_cu_x),
    .list_cu_y           (list_cu_y),
    .list_motion         (list_motion),
    .list_flagged        (list_flagged),
    .job_valid           (job_valid),
    .job_ready           (job_ready),
    .job_size            (job_size),
    .job_cu_x            (job_cu_x),
    .job_cu_y            (job_cu_y),
    .job_strip           (job_strip),
    .job_first_strip     (job_first_strip),
    .job_last_strip      (job_last_strip),
    .job_first_candidate (job_first_candidate),
    .job_merge_idx       (job_merge_idx),
    .job_motion          (job_motion),
    .job_ctu_x           (job_ctu_x),
    .job_ctu_y           (job_ctu_y),
    .res_valid           (res_valid),
    .res_size            (res_size),
    .res_merge_idx       (res_merge_idx),
    .res_abandoned       (res_abandoned)
  );

  mce_list u_list (
    .clk               (core_clk),
    .rst_n             (core_reset_n),
    .cfg               (cfg),
    .ctu_start         (ctu_start),
    .ctu_x             (ctu_x),
    .ctu_y             (ctu_y),
    .mot_rd_en         (mot_rd_en),
    .mot_rd_addr       (mot_rd_addr),
    .mot_rd_data       (mot_rd_data),
    .col_rd_en         (col_rd_en),
    .col_rd_addr       (col_rd_addr),
    .col_rd_l0         (col_rd_l0),
    .col_rd_l1         (col_rd_l1),
    .exists16          (exists16),
    .exists32          (exists32),
    .exists64          (exists64),
    .list_valid        (),
    .list_new          (list_new),
    .list_cu_x         (list_cu_x),
    .list_cu_y         (list_cu_y),
    .list_motion       (list_motion),
    .list_flagged      (list_flagged),
    .res_valid         (res_valid),
    .res_size          (res_size),
    .res_merge_idx     (res_merge_idx),
    .res_commit        (res_commit),
    .decided           (decided),
    .decided16         (decided16),
    .decided16_block   (decided16_block),
    .decided16_skip    (decided16_skip),
    .decided16_release (decided16_release),
    .final32           (final32),
    .final32_quad      (final32_quad),
    .final32_kept      (final32_kept),
    .final32_release   (final32_release),
    .final64           (final64),
    .final64_kept      (final64_kept),
    .context_done      (context_done),
    .ctu_bank          (ctu_bank),
    .info_valid        (info_valid),
    .info_bank         (info_bank),
    .info_addr         (info_addr),
    .info_data         (info_data),
    .info_ready        (info_ready),
    .record_rd_en      (record_rd_en),
    .record_rd_bank    (record_rd_bank),
    .record_rd_addr    (record_rd_addr),
    .record_rd_data    (record_rd_data)
  );

  mce_decide u_decide (
    .clk               (core_clk),
    .rst_n             (core_reset_n),
    .port_reset_n      (dec_reset_n),
    .cfg               (cfg),
    .ctu_start         (ctu_start),
    .ctu_x             (ctu_x),
    .ctu_y             (ctu_y),
    .ctu_valid         (ctu_valid),
    .residual          (residual),
    .exists16          (exists16),
    .exists32          (exists32),
    .exists64          (exists64),
    .ctu_bank          (ctu_bank),
    .list_new          (list_new),
    .list_cu_x         (list_cu_x),
    .list_cu_y         (list_cu_y),
    .list_flagged      (list_flagged),
    .res_valid         (res_valid),
    .res_size          (res_size),
    .res_merge_idx     (res_merge_idx),
    .res_cost          (res_cost),
    .res_commit        (res_commit),
    .decided           (decided),
    .decided16         (decided16),
    .decided16_block   (decided16_block),
    .decided16_skip    (decided16_skip),
    .decided16_release (decided16_release),
    .final32           (final32),
    .final32_quad      (final32_quad),
    .final32_kept      (final32_kept),
    .final32_release   (final32_release),
    .final64           (final64),
    .final64_kept      (final64_kept),
    .context_done      (context_done),
    .info_valid        (info_valid),
    .info_bank         (info_bank),
    .info_addr         (info_addr),
    .info_data         (info_data),
    .info_ready        (info_ready),
    .record_rd_en      (record_rd_en),
    .record_rd_bank    (record_rd_bank),
    .record_rd_addr    (record_rd_addr),
    .record_rd_data    (record_rd_data),
    .dec_valid         (dec_valid),
    .dec_ready         (dec_ready),
    .dec_data          (dec_data),
    .status            (status),
    .ctu_release       (ctu_release),
    .src_release       (src_release),
    .ctu_done          (ctu_done)
  );

  mce_interp #(
    .COLUMNS (COLUMNS)
  ) u_interp (
    .clk                 (core_clk),
    .reset_n             (core_reset_n),
    .port_reset_n        (ref_reset_n),
    .scan_mode           (scan_mode),
    .job_valid           (job_valid),
    .job_ready           (job_ready),
    .job_size            (job_size),
    .job_cu_x            (job_cu_x),
    .job_cu_y            (job_cu_y),
    .job_strip           (job_strip),
    .job_first_strip     (job_first_strip),
    .job_last_strip      (job_last_strip),
    .job_first_candidate (job_first_candidate),
    .job_merge_idx       (job_merge_idx),
    .job_motion          (job_motion),
    .job_ctu_x           (job_ctu_x),
    .job_ctu_y           (job_ctu_y),
    .res_valid           (res_valid),
    .res_size            (res_size),
    .res_abandoned       (res_abandoned),
    .ref0_req_valid      (ref0_req_valid),
    .ref0_req_ready      (ref0_req_ready),
    .ref0_req_x          (ref0_req_x),
    .ref0_req_y          (ref0_req_y),
    .ref0_req_ref        (ref0_req_ref),
    .ref0_rsp_valid      (ref0_rsp_valid),
    .ref0_rsp_ready      (ref0_rsp_ready),
    .ref0_rsp_data       (ref0_rsp_data),
    .ref1_req_valid      (ref1_req_valid),
    .ref1_req_ready      (ref1_req_ready),
    .ref1_req_x          (ref1_req_x),
    .ref1_req_y          (ref1_req_y),
    .ref1_req_ref        (ref1_req_ref),
    .ref1_rsp_valid      (ref1_rsp_valid),
    .ref1_rsp_ready      (ref1_rsp_ready),
    .ref1_rsp_data       (ref1_rsp_data),
    .row_valid           (row_valid),
    .row_size            (row_size),
    .row_merge_idx       (row_merge_idx),
    .row_first           (row_first),
    .row_last            (row_last),
    .row_first_candidate (row_first_candidate),
    .row_src_addr        (row_src_addr),
    .row_src_offset      (row_src_offset),
    .row_width           (row_width),
    .pred                (pred)
  );

  mce_cost #(
    .COLUMNS (COLUMNS)
  ) u_cost (
    .clk                 (core_clk),
    .reset_n             (core_reset_n),
    .cfg                 (cfg),
    .row_valid           (row_valid),
    .row_size            (row_size),
    .row_merge_idx       (row_merge_idx),
    .row_first           (row_first),
    .row_last            (row_last),
    .row_first_candidate (row_first_candidate),
    .row_src_addr        (row_src_addr),
    .row_src_offset      (row_src_offset),
    .row_width           (row_width),
    .pred                (pred),
    .src_rd_en           (src_rd_en),
    .src_rd_addr         (src_rd_addr),
    .src_rd_data         (src_rd_data),
    .res_valid           (res_valid),
    .res_size            (res_size),
    .res_merge_idx       (res_merge_idx),
    .res_cost            (res_cost),
    .res_commit          (res_commit),
    .res_abandoned       (res_abandoned)
  );

endmodule
