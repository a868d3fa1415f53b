// Cost lanes: row SAD against the source, rate term, per-size accumulation and early termination.
//
// A row tag from the interpolation starts a source read; four cycles later the predicted row arrives
// from the columns and meets the source row. The absolute differences are summed over four stages, and
// the cost loop then adds the row (and the rate term on a first row) to the candidate of its CU size,
// compares the sum with the best complete cost of that CU, and either ends the candidate with a result
// or keeps accumulating, all in one cycle. Rows come at least two cycles apart, and the loop reads its
// state for the next row in the cycle between.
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

  // Assertions hold from the first reset on. From a random start the reset can rise without having
  // been low, over state that is still unknown. The flag is set in the pass action of an assertion that
  // always holds, so that synthesis leaves out nothing but assertions.
`ifndef SYNTHESIS
  bit reset_seen = 1'b0;

  first_reset : assert property (@(posedge clk) disable iff (1'b0) 1'b1)
    if (reset_n === 1'b0) reset_seen = 1'b1;

  default disable iff (!reset_seen || reset_n !== 1'b1);
`endif

  localparam int PAIRS = (COLUMNS + 1) / 2;
  localparam int QUADS = (PAIRS + 1) / 2;
  localparam int LOOP = 10;

  // Row tags, one stage a cycle from the row tag to the cost loop. The source position is needed until
  // the source row is cut out, the width until the differences, the rest until the cost loop.
  typedef struct packed {
    logic [1:0] size;
    logic [2:0] merge_idx;
    logic       first;
    logic       last;
    logic       first_candidate;
  } tag_t;

  logic [LOOP:1] valid;
  tag_t          tag [LOOP:1];
  logic [3:0]    offset [3:1];
  logic [4:0]    width [4:1];
  logic [7:0]    first_addr;
  logic [7:0]    second_addr;
  logic          second_needed;

  always_ff @(posedge clk) begin
    if (!reset_n)
      valid <= '0;
    else
      valid <= {valid[LOOP-1:1], row_valid};
  end

  always_ff @(posedge clk) begin
    tag[1] <= '{size: row_size, merge_idx: row_merge_idx, first: row_first, last: row_last,
                first_candidate: row_first_candidate};
    for (int s = 2; s <= LOOP; s++)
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
  reads_apart : assert property (@(posedge clk) !(row_valid && valid[1]));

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

  // Absolute differences, beyond the strip's width zero. A negative difference d is first kept as ~d,
  // one short, with its sign, and made whole in the pair sums, so that the path from the columns holds
  // a single carry chain.
  logic [COLUMNS-1:0][7:0] folded;
  logic [COLUMNS-1:0]      negative;

  always_ff @(posedge clk) begin
    for (int c = 0; c < COLUMNS; c++) begin
      logic [8:0] forward;
      forward = {1'b0, pred[8*c +: 8]} - {1'b0, source_row[8*c +: 8]};
      if (5'(c) >= width[4]) begin
        folded[c] <= '0;
        negative[c] <= 1'b0;
      end else begin
        folded[c] <= forward[7:0] ^ {8{forward[8]}};
        negative[c] <= forward[8];
      end
    end
  end

  // Row SAD as a tree of two-input sums, one level a cycle: pairs, quads, halves, then the row over
  // two cycles, low six bits first
  logic [PAIRS-1:0][8:0]  pair_sum;
  logic [QUADS-1:0][9:0]  quad_sum;
  logic [1:0][10:0]       half_sum;
  logic [6:0]             row_low;
  logic [5:0]             row_high;
  logic [11:0]            row_cost;

  always_ff @(posedge clk) begin
    for (int p = 0; p < PAIRS; p++) begin
      logic [7:0] right;
      right = (2*p+1 < COLUMNS) ? folded[2*p+1] + 8'(negative[2*p+1]) : 8'd0;
      pair_sum[p] <= 9'(folded[2*p]) + 9'(right) + 9'(negative[2*p]);
    end
  end

  always_ff @(posedge clk) begin
    for (int q = 0; q < QUADS; q++)
      quad_sum[q] <= 10'(pair_sum[2*q]) + ((2*q+1 < PAIRS) ? 10'(pair_sum[2*q+1]) : 10'd0);
  end

  always_ff @(posedge clk) begin
    logic [10:0] upper;
    upper = '0;
    for (int q = 2; q < QUADS; q++)
      upper = upper + 11'(quad_sum[q]);
    half_sum[0] <= 11'(quad_sum[0]) + ((QUADS > 1) ? 11'(quad_sum[1]) : 11'd0);
    half_sum[1] <= upper;
  end

  always_ff @(posedge clk) begin
    row_low <= 7'(half_sum[0][5:0]) + 7'(half_sum[1][5:0]);
    row_high <= 6'(half_sum[0][10:6]) + 6'(half_sum[1][10:6]);
  end

  always_ff @(posedge clk) begin
    row_cost <= {row_high + 6'(row_low[6]), row_low[5:0]};
  end

  // Rate term, which the cost loop takes in place of the partial cost on a candidate's first row. For
  // LAMBDA 65,534 or 65,535 at merge index 3 or more it is 16,384, so it takes 15 bits.
  logic [3:0][14:0] rate_table;
  logic [14:0]      rate;

  // The terms for 1 to 4 bins are worked out from the configuration ahead of use, since it changes only
  // before a CTU starts. The rounding sum at 4 bins reaches 2^18, so the sums are 19 bits wide.
  always_ff @(posedge clk) begin
    rate_table[0] <= 15'(({3'b0, cfg.lambda} + 19'd8) >> 4);
    rate_table[1] <= 15'(({2'b0, cfg.lambda, 1'b0} + 19'd8) >> 4);
    rate_table[2] <= 15'(({3'b0, cfg.lambda} + {2'b0, cfg.lambda, 1'b0} + 19'd8) >> 4);
    rate_table[3] <= 15'(({1'b0, cfg.lambda, 2'b0} + 19'd8) >> 4);
  end

  always_ff @(posedge clk) begin
    case (tag[LOOP-2].merge_idx)
      3'd0: rate <= rate_table[0];
      3'd1: rate <= rate_table[1];
      3'd2: rate <= rate_table[2];
      default: rate <= rate_table[3];
    endcase
  end

  // Cost loop, per CU size: partial cost, best complete cost, and whether the candidate has stopped.
  // Rows reach the loop at least two cycles apart, so the lane of the next row is read from the state a
  // cycle ahead, together with the room left below the best (best - partial - 1). In the loop the row
  // cost is then compared with that room over the row cost's 12 bits only, beside the sum. A new best
  // is the partial cost just written, so it is copied a cycle later, and a read ahead in that cycle
  // takes it from the partial cost.
  logic [2:0][COST_BITS-1:0] partial;
  logic [2:0][COST_BITS-1:0] best;
  logic [2:0]                stopped;
  logic [1:0]                lane;
  logic [COST_BITS-1:0]      base;
  logic [COST_BITS+1:0]      room;
  logic                      lane_stopped;
  logic [COST_BITS-1:0]      total;
  logic                      reached;
  logic                      live;
  logic                      new_stopped;
  logic                      commit;
  logic                      copy_best;
  logic [1:0]                copy_lane;
  tag_t                      current;
  tag_t                      coming;
  logic [1:0]                coming_lane;

  // Size 3 does not occur and is given the lane of size 2, so no access passes the end of the state
  function automatic logic [1:0] lane_of(input logic [1:0] size);
    return size[1] ? 2'd2 : {1'b0, size[0]};
  endfunction

  assign current = tag[LOOP];
  assign coming = tag[LOOP-1];
  assign coming_lane = lane_of(coming.size);

  // the read ahead relies on no row in the loop in the cycle before
  loop_apart : assert property (@(posedge clk) !(valid[LOOP] && valid[LOOP-1]));

  assign total = base + COST_BITS'(row_cost);
  assign reached = room[COST_BITS+1] || (room[COST_BITS:12] == '0 && row_cost > room[11:0]);
  assign live = valid[LOOP] && (current.first || !lane_stopped);
  assign commit = current.last && !reached;
  assign new_stopped = current.last || (cfg.et_enable && reached);

  always_ff @(posedge clk) begin
    logic [COST_BITS-1:0] next_base;
    logic [COST_BITS-1:0] next_bound;
    logic [COST_BITS-1:0] lane_best;
    lane_best = (copy_best && copy_lane == coming_lane) ? partial[coming_lane] : best[coming_lane];
    next_base = coming.first ? COST_BITS'(rate) : partial[coming_lane];
    next_bound = (coming.first && coming.first_candidate) ? '1 : lane_best;
    lane <= coming_lane;
    base <= next_base;
    room <= (COST_BITS+2)'(next_bound) + ~((COST_BITS+2)'(next_base));
    lane_stopped <= stopped[coming_lane];
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      stopped <= '1;
      best <= '1;
      copy_best <= 1'b0;
    end else begin
      copy_best <= live && commit;
      if (live) begin
        partial[lane] <= total;
        stopped[lane] <= new_stopped;
      end
      // a CU's first candidate restarts its best
      if (live && current.first && current.first_candidate) begin
        best[lane] <= '1;
      end
      if (copy_best) begin
        best[copy_lane] <= partial[copy_lane];
      end
    end
  end

  always_ff @(posedge clk) begin
    copy_lane <= lane;
  end

  // lane loads lane_of (0 to 2) and copy_lane loads lane every cycle, so both are in range after two edges
  copy_lane_in_range : assert property (@(posedge clk) copy_best |-> copy_lane <= 2'd2);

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
    res_commit <= commit;
    res_abandoned <= !current.last;
  end

endmodule
