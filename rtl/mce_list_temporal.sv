// Temporal merge candidate: collocated block choice and per-list scaling
module mce_list_temporal
  import mce_pkg::*;
(
  input  logic            clk,
  input  logic            rst_n,
  input  config_t         cfg,
  input  logic [2:0]      blocks_right,
  input  logic [2:0]      blocks_below,

  // request from one of the two gather sets
  input  logic            request,
  input  logic            request_set,
  input  logic [1:0]      request_size,
  input  logic [1:0]      request_cu_x,
  input  logic [1:0]      request_cu_y,
  output logic            idle,

  // collocated read port of ingest, two cycles of latency
  output logic            col_rd_en,
  output logic [4:0]      col_rd_addr,
  input  colocated_half_t col_rd_l0,
  input  colocated_half_t col_rd_l1,

  // result of each set
  output motion_t [1:0]   result_word,
  output logic [1:0]      result_flag0,
  output logic [1:0]      result_flag1,
  output logic [1:0]      result_available,
  output logic [1:0]      result_ready
);

  // Assertions hold from the first reset on. From a random start the reset can rise without having
  // been low, over state that is still unknown. The flag is set in the pass action of an assertion that
  // always holds, so that synthesis leaves out nothing but assertions.
`ifndef SYNTHESIS
  bit reset_seen = 1'b0;

  first_reset : assert property (@(posedge clk) disable iff (1'b0) 1'b1)
    if (rst_n === 1'b0) reset_seen = 1'b1;

  default disable iff (!reset_seen || rst_n !== 1'b1);
`endif

  typedef enum logic [3:0] {
    WAIT_REQUEST,
    READ_BOTTOM_RIGHT,
    READ_CENTER,
    TAKE_BOTTOM_RIGHT,
    TAKE_CENTER,
    START_SCALE,
    START_LIST1,
    SCALE,
    STORE
  } state_t;

  state_t state;
  logic   set;

  logic [4:0] bottom_right_addr;
  logic [4:0] center_addr;
  logic       bottom_right_usable;

  colocated_half_t chosen_l0;
  colocated_half_t chosen_l1;
  logic            chosen_inter;

  // block positions in 16-pixel units
  logic [2:0] span;
  logic [2:0] right_x;
  logic [2:0] bottom_y;
  logic [2:0] center_x;
  logic [2:0] center_y;

  logic [1:0] held_size;
  logic [1:0] held_cu_x;
  logic [1:0] held_cu_y;
  logic       held_usable;

  assign span = 3'd1 << held_size;
  assign right_x = {1'b0, held_cu_x} + span;
  assign bottom_y = {1'b0, held_cu_y} + span;
  assign center_x = {1'b0, held_cu_x} + {1'b0, span[2:1]};
  assign center_y = {1'b0, held_cu_y} + {1'b0, span[2:1]};
  // bottom right only in the same CTU row and inside the picture, whose 16x16 blocks right
  // of and below the CTU origin are counted up to 7
  always_comb begin
    bottom_right_usable = (bottom_y <= 3'd3) && (right_x < blocks_right) && (bottom_y < blocks_below);
    if (right_x[2]) begin
      bottom_right_addr = 5'd15 + {3'd0, bottom_y[1:0]};
    end else begin
      bottom_right_addr = {1'b0, bottom_y[1:0], right_x[1:0]};
    end
    center_addr = {1'b0, center_y[1:0], center_x[1:0]};
  end

  // collocated half for each target list
  logic            lane_start;
  colocated_half_t half_l0;
  colocated_half_t half_l1;

  always_comb begin
    if (!chosen_l0.pred) begin
      half_l0 = chosen_l1;
      half_l1 = chosen_l1;
    end else if (!chosen_l1.pred) begin
      half_l0 = chosen_l0;
      half_l1 = chosen_l0;
    end else if (cfg.no_backward) begin
      half_l0 = chosen_l0;
      half_l1 = chosen_l1;
    end else if (cfg.col_from_l0) begin
      half_l0 = chosen_l1;
      half_l1 = chosen_l1;
    end else begin
      half_l0 = chosen_l0;
      half_l1 = chosen_l0;
    end
  end

  logic        done_l0;
  logic        done_l1;
  logic [13:0] scaled_mvx_l0;
  logic [11:0] scaled_mvy_l0;
  logic        range_l0;
  logic [13:0] scaled_mvx_l1;
  logic [11:0] scaled_mvy_l1;
  logic        range_l1;

  // shared tx table; list 1 starts a cycle after list 0, so their lookups never meet
  logic        lookup_l0;
  logic        lookup_l1;
  logic [7:0]  magnitude_l0;
  logic [7:0]  magnitude_l1;
  logic [7:0]  lookup_magnitude;
  logic [14:0] lookup_quotient;
  logic        lane_start_l1;

  assign lookup_magnitude = lookup_l1 ? magnitude_l1 : magnitude_l0;

  always_comb begin
    lookup_quotient = '0;
    for (int d = 1; d <= 128; d++) begin
      if (lookup_magnitude == 8'(d)) begin
        lookup_quotient = 15'((16384 + d / 2) / d);
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      lane_start_l1 <= 1'b0;
    end else begin
      lane_start_l1 <= lane_start;
    end
  end

  lookups_apart : assert property (@(posedge clk) !(lookup_l0 && lookup_l1));

  mce_list_scale u_scale_l0 (
    .clk          (clk),
    .rst_n        (rst_n),
    .start        (lane_start),
    .lookup           (lookup_l0),
    .lookup_magnitude (magnitude_l0),
    .lookup_quotient  (lookup_quotient),
    .td           (half_l0.poc_distance),
    .tb           (cfg.poc_l0[7:0]),
    .mvx          (half_l0.mvx),
    .mvy          (half_l0.mvy),
    .done         (done_l0),
    .out_mvx      (scaled_mvx_l0),
    .out_mvy      (scaled_mvy_l0),
    .out_of_range (range_l0)
  );

  mce_list_scale u_scale_l1 (
    .clk          (clk),
    .rst_n        (rst_n),
    .start        (lane_start_l1),
    .lookup           (lookup_l1),
    .lookup_magnitude (magnitude_l1),
    .lookup_quotient  (lookup_quotient),
    .td           (half_l1.poc_distance),
    .tb           (cfg.poc_l1[7:0]),
    .mvx          (half_l1.mvx),
    .mvy          (half_l1.mvy),
    .done         (done_l1),
    .out_mvx      (scaled_mvx_l1),
    .out_mvy      (scaled_mvy_l1),
    .out_of_range (range_l1)
  );

  // Result words, whose reference indices are always 0
  logic [1:0]       result_pred_l0;
  logic [1:0]       result_pred_l1;
  logic [1:0][25:0] result_mv_l0;
  logic [1:0][25:0] result_mv_l1;

  always_comb begin
    for (int k = 0; k < 2; k++) begin
      result_word[k] = '0;
      result_word[k].pred_l0 = result_pred_l0[k];
      result_word[k].pred_l1 = result_pred_l1[k];
      {result_word[k].mvy_l0, result_word[k].mvx_l0} = result_mv_l0[k];
      {result_word[k].mvy_l1, result_word[k].mvx_l1} = result_mv_l1[k];
    end
  end

  assign idle = (state == WAIT_REQUEST);
  assign col_rd_en = (state == READ_BOTTOM_RIGHT) || (state == READ_CENTER);
  assign lane_start = (state == START_SCALE) && chosen_inter;
  assign chosen_inter = chosen_l0.pred || chosen_l1.pred;

  always_comb begin
    col_rd_addr = '0;
    if (state == READ_BOTTOM_RIGHT) begin
      col_rd_addr = bottom_right_addr;
    end else if (state == READ_CENTER) begin
      col_rd_addr = center_addr;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state <= WAIT_REQUEST;
      result_ready <= '0;
    end else begin
      case (state)
        WAIT_REQUEST: begin
          if (request) begin
            set <= request_set;
            held_size <= request_size;
            held_cu_x <= request_cu_x;
            held_cu_y <= request_cu_y;
            result_ready[request_set] <= 1'b0;
            if (cfg.tmvp_enable) begin
              state <= READ_BOTTOM_RIGHT;
            end else begin
              result_available[request_set] <= 1'b0;
              result_pred_l0[request_set] <= 1'b0;
              result_pred_l1[request_set] <= 1'b0;
              result_mv_l0[request_set] <= '0;
              result_mv_l1[request_set] <= '0;
              result_flag0[request_set] <= 1'b0;
              result_flag1[request_set] <= 1'b0;
              result_ready[request_set] <= 1'b1;
            end
          end
        end

        READ_BOTTOM_RIGHT: begin
          held_usable <= bottom_right_usable;
          state <= READ_CENTER;
        end

        READ_CENTER: begin
          state <= TAKE_BOTTOM_RIGHT;
        end

        TAKE_BOTTOM_RIGHT: begin
          chosen_l0 <= col_rd_l0;
          chosen_l1 <= col_rd_l1;
          state <= TAKE_CENTER;
        end

        // the center block replaces the bottom right when that is unusable or intra
        TAKE_CENTER: begin
          if (!(held_usable && (chosen_l0.pred || chosen_l1.pred))) begin
            chosen_l0 <= col_rd_l0;
            chosen_l1 <= col_rd_l1;
          end
          state <= START_SCALE;
        end

        START_SCALE: begin
          if (chosen_inter) begin
            state <= START_LIST1;
          end else begin
            state <= STORE;
          end
        end

        START_LIST1: begin
          state <= SCALE;
        end

        SCALE: begin
          if (done_l0 && done_l1) begin
            state <= STORE;
          end
        end

        STORE: begin
          result_available[set] <= chosen_inter;
          result_pred_l0[set] <= chosen_inter;
          result_pred_l1[set] <= chosen_inter && cfg.slice_b;
          result_mv_l0[set] <= chosen_inter ? {scaled_mvy_l0, scaled_mvx_l0} : 26'd0;
          result_mv_l1[set] <= (chosen_inter && cfg.slice_b) ? {scaled_mvy_l1, scaled_mvx_l1} : 26'd0;
          result_flag0[set] <= chosen_inter && range_l0;
          result_flag1[set] <= chosen_inter && cfg.slice_b && range_l1;
          result_ready[set] <= 1'b1;
          state <= WAIT_REQUEST;
        end

        default: state <= WAIT_REQUEST;
      endcase
    end
  end

endmodule
