package mce_pkg;

  // motion word, as stored and sent
  typedef struct packed {
    logic [3:0]  zero;
    logic        pred_l1;
    logic [2:0]  ref_l1;
    logic [11:0] mvy_l1;
    logic [13:0] mvx_l1;
    logic        pred_l0;
    logic [2:0]  ref_l0;
    logic [11:0] mvy_l0;
    logic [13:0] mvx_l0;
  } motion_t;

  // collocated half, as received
  typedef struct packed {
    logic        pred;
    logic [7:0]  poc_distance;
    logic [11:0] mvy;
    logic [13:0] mvx;
  } colocated_half_t;

  // configuration that the core takes at a CTU start
  typedef struct packed {
    logic        run;
    logic        et_enable;
    logic        tmvp_enable;
    logic        slice_b;
    logic        col_from_l0;
    logic        no_backward;
    logic [15:0] lambda;
    logic [15:0] skip_bias;
    logic [12:0] pic_width;
    logic [12:0] pic_height;
    logic [2:0]  num_ref_l0_minus1;
    logic [2:0]  num_ref_l1_minus1;
    logic [63:0] poc_l0;
    logic [63:0] poc_l1;
    logic [47:0] map_l0;
    logic [47:0] map_l1;
  } config_t;

  // status that the core reports
  typedef struct packed {
    logic [15:0] ctu_count;
    logic        busy;
  } status_t;

  localparam int COST_BITS = 24;
  localparam int MOTION_WORDS_PER_CTU = 164;
  localparam int SOURCE_WORDS_PER_CTU = 256;

endpackage
