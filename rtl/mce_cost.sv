// Cost lanes: row SAD against the source, rate term, per-size accumulation and early termination.
//
// A row tag from the interpolation starts a source read; four cycles later the predicted row arrives
// from the columns and meets the source row. The absolute differences are summed over three stages, and
// the cost loop then adds the row to the candidate of its CU size, compares the sum with the best
// complete cost of that CU, and either ends the candidate with a result or keeps accumulating, all in
// one cycle, so the next row of any size can follow.
module mce_cost
  import mce_pkg::*;
#(
  parameter int COLUMNS = 16
) (
  input  logic                    clk,
  input  logic                    reset_n,
  input  config_t                 cfg,

  // rows from the interpolation
  input  logic                    row_valid,
  input  logic [1:0]              row_size,
  input  logic [2:0]              row_merge_idx,
  input  logic                    row_first,
  input  logic                    row_last,
  input  logic                    row_first_candidate,
  input  logic [7:0]              row_src_addr,
  input  logic [3:0]              row_src_offset,
  input  logic [4:0]              row_width,
  input  logic [8*COLUMNS-1:0]    pred,

  // source read port, data one cycle after the read
  output logic                    src_rd_en,
  output logic [7:0]              src_rd_addr,
  input  logic [127:0]            src_rd_data,

  // one result per candidate
  output logic                    res_valid,
  output logic [1:0]              res_size,
  output logic [2:0]              res_merge_idx,
  output logic [COST_BITS-1:0]    res_cost,
  output logic                    res_commit,
  output logic                    res_abandoned
);

  localparam int PAIRS = (COLUMNS + 1) / 2;
  localparam int HALF_PAIRS = (PAIRS + 1) / 2;

  // Row tags, one stage a cycle from the row tag to the cost loop. The source position is needed until
  // the source row is cut out, the width until the differences, the rest until the cost loop.
  typedef struct packed {
    logic [1:0] size;
    logic [2:0] merge_idx;
    logic       first;
    logic       last;
    logic       first_candidate;
  } tag_t;

  logic [7:1] valid;
  tag_t       tag [7:1];
  logic [3:0] offset [3:1];
  logic [4:0] width [4:1];
  logic [7:0] first_addr;
  logic [7:0] second_addr;
  logic       second_needed;

  always_ff @(posedge clk) begin
    if (!reset_n)
      valid <= '0;
    else
      valid <= {valid[6:1], row_valid};
  end

  always_ff @(posedge clk) begin
    tag[1] <= '{size: row_size, merge_idx: row_merge_idx, first: row_first, last: row_last,
                first_candidate: row_first_candidate};
    for (int s = 2; s <= 7; s++)
      tag[s] <= tag[s-1];
    offset[1] <= row_src_offset;
    for (int s = 2; s <= 3; s++)
      offset[s] <= offset[s-1];
    width[1] <= row_width;
    for (int s = 2; s <= 4; s++)
      width[s] <= width[s-1];
  end

  // read addresses, held until the second read two cycles after the row tag
  always_ff @(posedge clk) begin
    if (row_valid) begin
      first_addr <= row_src_addr;
      second_addr <= row_src_addr + 8'd1;
      second_needed <= 5'(row_src_offset) + 5'(COLUMNS) > 5'd16;
    end
  end

  // Source row: the word holding the strip's left pixel, and the next word when the strip crosses it.
  // The reads come a cycle after the row tag, so the source row is ready when the predicted row arrives
  // four cycles after its tag. The read data holds until the next read, which comes two cycles after the
  // first at the earliest.
  localparam bit CROSSING = (16 % COLUMNS) != 0;

  logic [255:0]           source_pair;
  logic [8*COLUMNS-1:0]   source_row;

  assign src_rd_en = valid[1] || (valid[2] && second_needed);
  assign src_rd_addr = valid[1] ? first_addr : second_addr;

  // rows come at least two cycles apart, so the second read of a row never meets the next row's first
  reads_apart : assert property (@(posedge clk) disable iff (!reset_n) !(row_valid && valid[1]));

  if (CROSSING) begin : g_crossing
    logic [127:0] first_word;

    always_ff @(posedge clk) begin
      if (valid[2])
        first_word <= src_rd_data;
    end

    assign source_pair = {src_rd_data, first_word} >> {offset[3], 3'd0};
  end else begin : g_aligned
    assign source_pair = {128'd0, src_rd_data} >> {(COLUMNS == 16) ? 4'd0 : offset[3], 3'd0};
  end

  always_ff @(posedge clk) begin
    source_row <= source_pair[8*COLUMNS-1:0];
  end

  // Absolute differences in pairs, beyond the strip's width masked. A difference d is taken as d, or as
  // ~d when negative, which is one short, and the missing ones are added later: the left one of a pair
  // in the pair sum, the right one kept apart as a bit.
  logic [8:0]       pair_sum [PAIRS];
  logic [PAIRS-1:0] pair_borrow;

  always_ff @(posedge clk) begin
    for (int p = 0; p < PAIRS; p++) begin
      logic [1:0][7:0] folded;
      logic [1:0]      negative;
      folded = '0;
      negative = '0;
      for (int k = 0; k < 2; k++) begin
        int c;
        c = 2 * p + k;
        if (c < COLUMNS && 5'(c) < width[4]) begin
          logic [8:0] difference;
          difference = {1'b0, pred[8*c +: 8]} - {1'b0, source_row[8*c +: 8]};
          negative[k] = difference[8];
          folded[k] = difference[7:0] ^ {8{difference[8]}};
        end
      end
      pair_sum[p] <= 9'(folded[0]) + 9'(folded[1]) + 9'(negative[0]);
      pair_borrow[p] <= negative[1];
    end
  end

  // Row SAD in two halves, then whole with the rate term on the candidate's first row
  logic [17:0]      rate_product;
  logic [14:0]      rate;
  logic [1:0][10:0] half_sum;
  logic [14:0]      row_cost;

  always_ff @(posedge clk) begin
    for (int h = 0; h < 2; h++) begin
      logic [10:0] sum;
      sum = '0;
      for (int p = h * HALF_PAIRS; p < (h + 1) * HALF_PAIRS && p < PAIRS; p++)
        sum = sum + 11'(pair_sum[p]) + 11'(pair_borrow[p]);
      half_sum[h] <= sum;
    end
  end

  always_comb begin
    case (tag[5].merge_idx)
      3'd0: rate_product = 18'(cfg.lambda);
      3'd1: rate_product = {1'b0, cfg.lambda, 1'b0};
      3'd2: rate_product = 18'(cfg.lambda) + {1'b0, cfg.lambda, 1'b0};
      default: rate_product = {cfg.lambda, 2'b0};
    endcase
  end

  always_ff @(posedge clk) begin
    rate <= 15'((rate_product + 18'd8) >> 4);
  end

  always_ff @(posedge clk) begin
    row_cost <= 15'(half_sum[0]) + 15'(half_sum[1]) + (tag[6].first ? 15'(rate) : 15'd0);
  end

  // Cost loop, per CU size: partial cost, best complete cost, and whether the candidate has stopped
  logic [2:0][COST_BITS-1:0] partial;
  logic [2:0][COST_BITS-1:0] best;
  logic [2:0]                stopped;
  logic [COST_BITS-1:0]      base;
  logic [COST_BITS-1:0]      bound;
  logic [COST_BITS-1:0]      total;
  logic [COST_BITS+1:0]      margin;
  logic                      reached;
  logic                      live;
  logic [1:0]                lane;
  logic [COST_BITS-1:0]      lane_partial;
  logic [COST_BITS-1:0]      lane_best;
  logic                      lane_stopped;
  tag_t                      current;

  // Size 3 does not occur and is given the lane of size 2, so no access passes the end of the state
  assign current = tag[7];
  assign lane = current.size[1] ? 2'd2 : {1'b0, current.size[0]};

  always_comb begin
    case (lane)
      2'd0: {lane_partial, lane_best, lane_stopped} = {partial[0], best[0], stopped[0]};
      2'd1: {lane_partial, lane_best, lane_stopped} = {partial[1], best[1], stopped[1]};
      default: {lane_partial, lane_best, lane_stopped} = {partial[2], best[2], stopped[2]};
    endcase
  end

  assign base = current.first ? '0 : lane_partial;
  assign bound = (current.first && current.first_candidate) ? '1 : lane_best;
  assign total = base + COST_BITS'(row_cost);
  assign margin = (COST_BITS+2)'(base) + (COST_BITS+2)'(row_cost) - (COST_BITS+2)'(bound);
  assign reached = !margin[COST_BITS+1];
  assign live = valid[7] && (current.first || !lane_stopped);

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      stopped <= '1;
      best <= '1;
    end else if (live) begin
      partial[lane] <= total;
      if (current.last) begin
        stopped[lane] <= 1'b1;
        best[lane] <= reached ? bound : total;
      end else begin
        stopped[lane] <= cfg.et_enable && reached;
        best[lane] <= bound;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!reset_n)
      res_valid <= 1'b0;
    else
      res_valid <= live && (current.last || (cfg.et_enable && reached));
  end

  always_ff @(posedge clk) begin
    res_size <= current.size;
    res_merge_idx <= current.merge_idx;
    res_cost <= total;
    res_commit <= current.last && !reached;
    res_abandoned <= !current.last;
  end

endmodule
