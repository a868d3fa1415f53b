// Decision writer: skip decision and cost of each CU, quadrant and CTU finalization, and
// the decision records. A CU is decided by the result of its last evaluated candidate. The
// quadrant compare is made in that same cycle for both outcomes of the skip compare, so
// the list builder sees the final motion one cycle after the result. Records are read back
// from the CTU's list store after the final partition, while the next CTU runs.
module mce_decide
  import mce_pkg::*;
(
  input  logic                clk,
  input  logic                rst_n,
  input  logic                port_reset_n,  // falls with the core reset pin: dec_valid drops at once
  input  config_t             cfg,
  input  logic                ctu_start,
  input  logic [6:0]          ctu_x,
  input  logic [6:0]          ctu_y,
  input  logic                ctu_valid,
  input  logic [15:0][19:0]   residual,
  input  logic [15:0]         exists16,
  input  logic [3:0]          exists32,
  input  logic                exists64,
  input  logic                ctu_bank,

  // current lists
  input  logic [2:0]          list_new,
  input  logic [2:0][1:0]     list_cu_x,
  input  logic [2:0][1:0]     list_cu_y,
  input  logic [2:0][4:0]     list_flagged,

  // results
  input  logic                res_valid,
  input  logic [1:0]          res_size,
  input  logic [2:0]          res_merge_idx,
  input  logic [23:0]         res_cost,
  input  logic                res_commit,

  // decisions to the list builder
  output logic [2:0]          decided,
  output logic                decided16,
  output logic [3:0]          decided16_block,
  output logic                decided16_skip,
  output logic                decided16_release,
  output logic                final32,
  output logic [1:0]          final32_quad,
  output logic                final32_kept,
  output logic                final32_release,
  output logic                final64,
  output logic                final64_kept,
  input  logic                context_done,

  // list store
  output logic                info_valid,
  output logic                info_bank,
  output logic [6:0]          info_addr,
  output logic [63:0]         info_data,
  input  logic                info_ready,
  output logic                record_rd_en,
  output logic                record_rd_bank,
  output logic [6:0]          record_rd_addr,
  input  logic [63:0]         record_rd_data,

  // records
  output logic                dec_valid,
  input  logic                dec_ready,
  output logic [127:0]        dec_data,

  output status_t             status,
  output logic                ctu_release,
  output logic                src_release,
  output logic                ctu_done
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

  // Residual sums of the quadrants and the CTU, accumulated after the CTU start
  logic [3:0][21:0] quad_residual;
  logic [23:0]      ctu_residual;
  logic [4:0]       residual_step;
  logic             residuals_ready;
  logic [19:0]      residual_term;
  logic             residual_add;
  logic [1:0]       residual_quad;

  // macroblocks in z-order, so each group of four is one quadrant; the term is registered
  // before the sums because the residuals come from ingest through its half select
  always_ff @(posedge clk) begin
    if (!rst_n || ctu_start) begin
      residual_step <= '0;
      residual_add <= 1'b0;
      residuals_ready <= 1'b0;
      quad_residual <= '0;
      ctu_residual <= '0;
    end else begin
      residual_add <= !residual_step[4];
      if (!residual_step[4]) begin
        residual_step <= residual_step + 5'd1;
      end
      if (residual_add) begin
        quad_residual[residual_quad] <= quad_residual[residual_quad] + {2'b0, residual_term};
        ctu_residual <= ctu_residual + {4'b0, residual_term};
      end
      if (residual_add && residual_step[4]) begin
        residuals_ready <= 1'b1;
      end
    end
    residual_term <= residual[{residual_step[3], residual_step[1], residual_step[2], residual_step[0]}];
    residual_quad <= residual_step[3:2];
  end

  // Per-size CU state
  logic [2:0][2:0]  expected;
  logic [2:0][2:0]  received;
  logic [2:0][23:0] best;
  logic [2:0][2:0]  best_index;
  logic [19:0]      residual16;
  logic [2:0][26:0] threshold;
  logic [2:0][4:0]  cu_index;
  logic [2:0]       threshold_due;
  logic [2:0]       zero_candidates;
  logic [3:0]       cu_block;

  assign cu_block = {list_cu_y[0], list_cu_x[0]};

  // positions of the new lists, registered here before they select a residual
  logic [3:0] residual_block;
  logic [1:0] residual_quadrant;

  always_ff @(posedge clk) begin
    if (list_new[0]) begin
      residual_block <= cu_block;
    end
    if (list_new[1]) begin
      residual_quadrant <= {list_cu_y[1][1], list_cu_x[1][1]};
    end
  end

  function automatic logic [2:0] count_open(input logic [4:0] flagged);
    count_open = '0;
    for (int i = 0; i < 5; i++) begin
      count_open = count_open + {2'b0, !flagged[i]};
    end
  endfunction

  // The compares on the result's path and the 16x16 sums are written as prefix trees,
  // because synthesis maps the plain operators to ripple chains that miss the period
  // after placement.
  function automatic logic less(input logic [27:0] a, input logic [27:0] b);
    logic [31:0] smaller;
    logic [31:0] same;
    smaller = '0;
    same = '1;
    for (int i = 0; i < 28; i++) begin
      smaller[i] = !a[i] && b[i];
      same[i] = (a[i] == b[i]);
    end
    for (int span = 1; span < 32; span = 2 * span) begin
      for (int i = 0; i < 32; i += 2 * span) begin
        smaller[i] = smaller[i + span] || (same[i + span] && smaller[i]);
        same[i] = same[i + span] && same[i];
      end
    end
    less = smaller[0];
  endfunction

  function automatic logic [27:0] sum(input logic [27:0] a, input logic [27:0] b);
    logic [27:0] generate_bits;
    logic [27:0] propagate_bits;
    logic [27:0] carry;
    generate_bits = a & b;
    propagate_bits = a ^ b;
    for (int span = 1; span < 28; span = 2 * span) begin
      for (int i = 27; i >= span; i--) begin
        generate_bits[i] = generate_bits[i] || (propagate_bits[i] && generate_bits[i - span]);
        propagate_bits[i] = propagate_bits[i] && propagate_bits[i - span];
      end
    end
    carry = {generate_bits[26:0], 1'b0};
    sum = a ^ b ^ carry;
  endfunction

  // cost below a signed limit
  function automatic logic below(input logic [23:0] cost, input logic [26:0] limit);
    below = !limit[26] && less({4'b0, cost}, {1'b0, limit});
  endfunction

  // result of the last evaluated candidate
  logic [2:0] last;

  // registered copy for the work that can wait a cycle
  logic        result_valid;
  logic [1:0]  result_size;
  logic [2:0]  result_index;
  logic [23:0] result_cost;
  logic        result_commit;
  logic [2:0]  result_last;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      result_valid <= 1'b0;
    end else begin
      result_valid <= res_valid;
    end
    result_size <= res_size;
    result_index <= res_merge_idx;
    result_cost <= res_cost;
    result_commit <= res_commit;
    result_last <= last;
  end

  always_comb begin
    for (int s = 0; s < 3; s++) begin
      last[s] = res_valid && res_size == 2'(s) && (received[s] + 3'd1 == expected[s]);
    end
  end

  // A 16x16 cost is below 2^17 (a SAD of at most 65,280 and a rate term of at most 16,384)
  // and a 32x32 cost below 2^19, so the decision compares use only those bits.
  cost_ranges : assert property (@(posedge clk)
    !(res_valid && ((res_size == 2'd0 && res_cost[23:17] != '0) || (res_size == 2'd1 && res_cost[23:19] != '0))));

  // a CU's results are at least two cycles apart, which the registered best relies on
  results_apart : assert property (@(posedge clk) !(res_valid && result_valid && res_size == result_size));

  // Quadrant state
  logic [2:0]  quad;
  logic [2:0]  small_count;
  logic [2:0]  small_total;
  logic [25:0] small_sum;
  logic        large_done;
  logic        large_skip;
  logic [27:0] quad_total;
  logic [25:0] quad_cost;
  logic        quad_add;
  logic        ctu_final_ready;
  logic        whole_kept;
  logic [3:0]  kept;
  logic        large_done64;
  logic        skip64;
  logic        ctu_final_done;
  logic [15:0] later_small;
  logic        running;

  always_comb begin
    small_total = '0;
    for (int k = 0; k < 4; k++) begin
      small_total = small_total + {2'b0, exists16[{quad[1:0], 2'(k)}]};
    end
    for (int z = 0; z < 16; z++) begin
      later_small[z] = 1'b0;
      for (int y = z + 1; y < 16; y++) begin
        if (exists16[y]) begin
          later_small[z] = 1'b1;
        end
      end
    end
  end

  // The deciding result's cost arrives late in the cycle, so each outcome that depends on it
  // is compared on its own, and the commit bit picks among them last.
  logic [26:0] large_margin;
  logic [23:0] best32_next;
  logic [25:0] small_sum_next;
  logic        skip16_commit;
  logic        skip16_hold;
  logic        skip16_new;
  logic        kept16_commit;
  logic        kept16_hold;
  logic        kept16_residual;
  logic        kept16_early;
  logic [25:0] sum16_commit;
  logic [25:0] sum16_hold;
  logic [25:0] sum16_residual;
  logic        quad_last16;
  logic        quad_close16;

  always_comb begin
    skip16_commit = !threshold[0][26] && ((|threshold[0][25:17])
      || less({11'b0, res_cost[16:0]}, {11'b0, threshold[0][16:0]}));
    skip16_new = res_commit ? skip16_commit : skip16_hold;
    kept16_commit = large_margin[26] || (!(|large_margin[25:17])
      && !less({11'b0, res_cost[16:0]}, {11'b0, large_margin[16:0]}));
    kept16_hold = !below(best[0], large_margin);
    kept16_residual = !below({4'b0, residual16}, large_margin);
    // the two compares with the result's cost come last, everything else is ready before
    kept16_early = exists32[quad[1:0]] && large_done && large_skip && last[0];
    sum16_commit = 26'(sum({2'b0, small_sum}, {11'b0, res_cost[16:0]}));
    sum16_hold = small_sum + {2'b0, best[0]};
    sum16_residual = 26'(sum({2'b0, small_sum}, {8'b0, residual16}));
    quad_last16 = (small_count + 3'd1 == small_total);
    quad_close16 = quad_last16 && (large_done || !exists32[quad[1:0]]);
  end

  // the quadrant sum after a 16x16 decision is one of three sums registered in that cycle
  logic        fold_pending;
  logic [2:0]  fold_select;
  logic [25:0] fold_commit;
  logic [25:0] fold_hold;
  logic [25:0] fold_residual;
  logic [25:0] small_sum_now;

  // one-hot selects straight from flops, cleared with fold_pending
  always_comb begin
    small_sum_now = ({26{fold_select[0]}} & fold_commit)
      | ({26{fold_select[1]}} & fold_hold)
      | ({26{fold_select[2]}} & fold_residual)
      | ({26{!fold_pending}} & small_sum);
  end

  logic skip32_commit;
  logic skip32_hold;
  logic above_sum32;
  logic kept32_hold;
  logic quad_close32;

  always_comb begin
    skip32_commit = !threshold[1][26] && ((|threshold[1][25:19])
      || less({9'b0, res_cost[18:0]}, {9'b0, threshold[1][18:0]}));
    above_sum32 = !(|small_sum_now[25:19]) && less({9'b0, small_sum_now[18:0]}, {9'b0, res_cost[18:0]});
    kept32_hold = skip32_hold && !less({2'b0, small_sum_now}, {4'b0, best[1]});
    quad_close32 = (small_count == small_total);
  end

  // The 32x32 cost less the quadrant's 16x16 sum so far is registered from the values that
  // best[1] and small_sum take next, so a 16x16 decision only compares. The skip compares
  // of the best so far are registered too: a CU's results are two cycles apart, so its best
  // cost is settled a cycle before the next result.
  logic [23:0] best16_next;

  always_comb begin
    if (result_valid && result_commit && result_size == 2'd0) begin
      best16_next = result_cost;
    end else if (list_new[0]) begin
      best16_next = '1;
    end else begin
      best16_next = best[0];
    end
    if (res_valid && res_size == 2'd1 && res_commit) begin
      best32_next = res_cost;
    end else if (list_new[1]) begin
      best32_next = '1;
    end else begin
      best32_next = best[1];
    end
    if (final32) begin
      small_sum_next = '0;
    end else if (fold_pending) begin
      small_sum_next = small_sum_now;
    end else begin
      small_sum_next = small_sum;
    end
  end

  always_ff @(posedge clk) begin
    large_margin <= {3'b0, best32_next} - {1'b0, small_sum_next};
    skip16_hold <= below(best16_next, threshold[0]);
    skip32_hold <= below(best[1], threshold[1]);
  end

  // the 64x64 decision waits a cycle, with both compares made at the result
  logic skip64_new;
  logic skip64_commit;
  logic skip64_hold;

  always_ff @(posedge clk) begin
    skip64_hold <= below(best[2], threshold[2]);
  end

  assign skip64_commit = below(result_cost, threshold[2]);

  // The 32x32 skip flag is made from the registered result a cycle after the decision, because results
  // are never in consecutive cycles, so no 16x16 result can read the flag in that cycle.
  logic skip32_late;

  assign skip32_late = result_last[1] && (result_commit ? below(result_cost, threshold[1]) : skip32_hold);

  results_spaced : assert property (@(posedge clk) !(res_valid && result_valid));

  assign skip64_new = result_commit ? skip64_commit : skip64_hold;

  // empty quadrants close without a result
  logic quad_close_empty;

  assign quad_close_empty = running && (quad < 3'd4) && (small_total == 3'd0) && !exists32[quad[1:0]]
    && !final32;

  logic [1:0] decide_now;

  always_comb begin
    for (int s = 0; s < 2; s++) begin
      decide_now[s] = last[s] || zero_candidates[s];
    end
  end

  // The quadrant counts take every 16x16 decision into the quadrant in progress, which holds
  // because the list unit builds a 16x16 list only when the quadrants before it are final.
  small_in_quadrant : assert property (@(posedge clk)
    !(decide_now[0] && {cu_block[3], cu_block[1]} != quad[1:0]));

  // Keep decision of a closing quadrant. The conditions on the result's size and count and the held
  // values are ready early, so each compare with the result's cost enters only the last AND-OR.
  logic close16;
  logic close32;
  logic take16;
  logic take32;
  logic final32_kept_next;
  logic final32_kept_load;

  always_comb begin
    close16 = decide_now[0] && quad_close16;
    close32 = decide_now[1] && quad_close32;
    take32 = !quad_close_empty && close32 && last[1];
    take16 = !quad_close_empty && !close32 && close16 && kept16_early;
    final32_kept_next = (take16 && !res_commit && skip16_hold && kept16_hold)
      || (take16 && !res_commit && !skip16_hold && kept16_residual)
      || (take32 && !res_commit && kept32_hold)
      || (take16 && res_commit && skip16_commit && kept16_commit)
      || (take16 && res_commit && !skip16_commit && kept16_residual)
      || (take32 && res_commit && skip32_commit && !above_sum32);
    final32_kept_load = rst_n && !ctu_start && (quad_close_empty || close16 || close32);
  end

  always_ff @(posedge clk) begin
    if (final32_kept_load) begin
      final32_kept <= final32_kept_next;
    end
  end

  // residual cost of each new CU; a larger CU waits for the sums
  logic [2:0]  residual_due;
  logic [15:0] skip_bias;

  // the configuration only changes before a CTU starts
  always_ff @(posedge clk) begin
    skip_bias <= cfg.skip_bias;
    final32_quad <= quad[1:0];
  end

  always_ff @(posedge clk) begin
    if (!rst_n || ctu_start) begin
      received <= '0;
      expected <= '0;
      threshold_due <= '0;
      residual_due <= '0;
      zero_candidates <= '0;
      decided <= '0;
      decided16 <= 1'b0;
      final32 <= 1'b0;
      final64 <= 1'b0;
      quad <= '0;
      small_count <= '0;
      small_sum <= '0;
      fold_pending <= 1'b0;
      fold_select <= '0;
      large_done <= 1'b0;
      large_done64 <= 1'b0;
      quad_total <= '0;
      quad_add <= 1'b0;
      ctu_final_ready <= 1'b0;
      kept <= '0;
      ctu_final_done <= 1'b0;
    end else begin
      decided <= '0;
      decided16 <= 1'b0;
      final32 <= 1'b0;
      final64 <= 1'b0;
      zero_candidates <= '0;
      threshold_due <= '0;
      if (fold_pending) begin
        small_sum <= small_sum_now;
        fold_pending <= 1'b0;
        fold_select <= '0;
      end

      for (int s = 0; s < 3; s++) begin
        if (list_new[s]) begin
          expected[s] <= count_open(list_flagged[s]);
          received[s] <= '0;
          best[s] <= '1;
          best_index[s] <= '0;
          residual_due[s] <= 1'b1;
          case (s)
            0: cu_index[s] <= 5'({list_cu_y[0][1], list_cu_x[0][1]} * 5) + {3'd0, list_cu_y[0][0], list_cu_x[0][0]};
            1: cu_index[s] <= 5'({list_cu_y[1][1], list_cu_x[1][1]} * 5) + 5'd4;
            default: cu_index[s] <= 5'd20;
          endcase
        end
        if (residual_due[s] && (s == 0 || residuals_ready)) begin
          residual_due[s] <= 1'b0;
          threshold_due[s] <= 1'b1;
          // the larger CUs take their threshold at once from the sums
          case (s)
            0: residual16 <= residual[residual_block];
            1: threshold[s] <= {5'b0, quad_residual[residual_quadrant]} - {11'b0, skip_bias};
            default: threshold[s] <= {3'b0, ctu_residual} - {11'b0, skip_bias};
          endcase
        end
        if (threshold_due[s]) begin
          if (s == 0) begin
            threshold[s] <= {7'b0, residual16} - {11'b0, skip_bias};
          end
          zero_candidates[s] <= (expected[s] == 3'd0);
        end
        // the 32x32 best is needed by a 16x16 decision in the next cycle, the others a cycle later
        if (result_valid && result_commit && result_size == 2'(s)) begin
          best_index[s] <= result_index;
          if (s != 1) begin
            best[s] <= result_cost;
          end
        end
        if (res_valid && res_size == 2'(s)) begin
          received[s] <= received[s] + 3'd1;
          if (s == 1 && res_commit) begin
            best[s] <= res_cost;
          end
        end
      end

      // 16x16 decided
      if (decide_now[0]) begin
        decided[0] <= 1'b1;
        decided16 <= 1'b1;
        decided16_block <= cu_block;
        decided16_skip <= last[0] && skip16_new;
        decided16_release <= !quad_last16;
        fold_pending <= 1'b1;
        fold_select[0] <= last[0] && res_commit && skip16_commit;
        fold_select[1] <= last[0] && !res_commit && skip16_hold;
        fold_select[2] <= !(last[0] && (res_commit ? skip16_commit : skip16_hold));
        fold_commit <= sum16_commit;
        fold_hold <= sum16_hold;
        fold_residual <= sum16_residual;
        small_count <= small_count + 3'd1;
        if (quad_close16) begin
          final32 <= 1'b1;
          final32_release <= later_small[{quad[1:0], 2'b11}];
        end
      end

      // 32x32 decided
      if (decide_now[1]) begin
        decided[1] <= 1'b1;
        large_done <= 1'b1;
        large_skip <= 1'b0;
        if (quad_close32) begin
          final32 <= 1'b1;
          final32_release <= later_small[{quad[1:0], 2'b11}];
        end
      end

      if (quad_close_empty) begin
        final32 <= 1'b1;
        final32_release <= 1'b0;
      end

      // quadrant closed: its cost joins the CTU total a cycle later
      quad_add <= final32;
      if (quad_add) begin
        quad_total <= quad_total + {2'b0, quad_cost};
      end
      if (final32) begin
        quad <= quad + 3'd1;
        kept[final32_quad] <= final32_kept;
        quad_cost <= final32_kept ? {2'd0, best[1]} : small_sum_now;
        small_sum <= '0;
        fold_pending <= 1'b0;
        fold_select <= '0;
        small_count <= '0;
        large_done <= 1'b0;
      end

      // the 32x32 skip flag follows a cycle after its decision
      if (decided[1]) begin
        large_skip <= skip32_late;
      end

      // 64x64 decided, a cycle after its result
      if (result_last[2] || zero_candidates[2]) begin
        decided[2] <= 1'b1;
        large_done64 <= 1'b1;
        skip64 <= result_last[2] && skip64_new;
      end

      // CTU final partition, with the 64x64 compare registered a cycle before
      ctu_final_ready <= running && quad == 3'd4 && !final32 && !quad_add && (large_done64 || !exists64);
      whole_kept <= exists64 && skip64 && !less(quad_total, {4'd0, best[2]});
      if (ctu_final_ready && !ctu_final_done) begin
        ctu_final_done <= 1'b1;
        final64 <= 1'b1;
        final64_kept <= whole_kept;
      end
    end
  end

  // decision info words, one queue entry per size, written a cycle after the decision
  logic [1:0]       info_sel;
  logic [2:0]       info_pending;
  logic [2:0][6:0]  info_address;
  logic [2:0][28:0] info_word;
  logic [2:0]       info_due;
  logic [2:0]       info_skip;

  always_comb begin
    info_due[0] = decided[0];
    info_due[1] = decided[1];
    info_due[2] = result_last[2] || zero_candidates[2];
    info_skip[0] = decided16_skip;
    info_skip[1] = skip32_late;
    info_skip[2] = result_last[2] && skip64_new;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      info_pending <= '0;
    end else begin
      for (int s = 0; s < 3; s++) begin
        if (info_valid && info_ready && info_sel == 2'(s)) begin
          info_pending[s] <= 1'b0;
        end
        if (info_due[s]) begin
          info_pending[s] <= 1'b1;
        end
      end
    end
    for (int s = 0; s < 3; s++) begin
      if (info_due[s]) begin
        info_address[s] <= 7'd105 + {2'b0, cu_index[s]};
        if (result_last[s]) begin
          info_word[s] <= {1'b1, info_skip[s],
            result_commit ? result_index : best_index[s],
            result_commit ? result_cost : best[s]};
        end else begin
          info_word[s] <= {2'b00, 3'd0, 24'hffffff};
        end
      end
    end
  end

  always_comb begin
    info_sel = '0;
    for (int s = 2; s >= 0; s--) begin
      if (info_pending[s]) begin
        info_sel = 2'(s);
      end
    end
    info_valid = |info_pending;
    info_bank = ctu_bank;
    info_addr = info_address[info_sel];
    info_data = {35'd0, info_word[info_sel]};
  end

  // Record sender
  typedef enum logic [2:0] {
    SEND_IDLE,
    SEND_NEXT,
    SEND_INFO,
    SEND_MOTION,
    SEND_WAIT,
    SEND_LOAD
  } send_state_t;

  send_state_t send_state;
  logic        send_bank;
  logic [6:0]  send_ctu_x;
  logic [6:0]  send_ctu_y;
  logic [3:0]  send_kept32;
  logic        send_kept64;
  logic [20:0] send_exists;
  logic [4:0]  send_index;
  logic [28:0] send_info;
  logic        send_last;
  logic [20:0] record_exists;
  logic        take_ctu;
  logic        ctu_finalized;
  logic        context_written;
  logic        released;

  always_comb begin
    for (int q = 0; q < 4; q++) begin
      for (int k = 0; k < 4; k++) begin
        record_exists[5 * q + k] = exists16[4 * q + k];
      end
      record_exists[5 * q + 4] = exists32[q];
    end
    record_exists[20] = exists64;
  end

  // records start after the write-back, which reads this CTU's list store
  assign take_ctu = ctu_finalized && context_written && (send_state == SEND_IDLE) && (info_pending == '0);

  // next CU with a record, and whether it is the last
  logic [4:0] send_found;
  logic       send_any;
  logic       send_more;

  always_comb begin
    send_any = 1'b0;
    send_found = '0;
    for (int i = 20; i >= 0; i--) begin
      if (send_exists[i] && 5'(i) >= send_index) begin
        send_any = 1'b1;
        send_found = 5'(i);
      end
    end
    send_more = 1'b0;
    for (int i = 0; i < 21; i++) begin
      if (send_exists[i] && 5'(i) > send_found) begin
        send_more = 1'b1;
      end
    end
  end

  // record fields of the CU being sent
  logic [1:0] record_size;
  logic [1:0] record_x;
  logic [1:0] record_y;
  logic       record_final;
  logic [2:0] record_k;
  logic [1:0] record_q;

  always_comb begin
    record_q = 2'(send_index / 5);
    record_k = 3'(send_index % 5);
    if (send_index == 5'd20) begin
      record_size = 2'd2;
      record_x = 2'd0;
      record_y = 2'd0;
      record_final = send_kept64;
    end else if (record_k == 3'd4) begin
      record_size = 2'd1;
      record_x = {record_q[0], 1'b0};
      record_y = {record_q[1], 1'b0};
      record_final = !send_kept64 && send_kept32[record_q];
    end else begin
      record_size = 2'd0;
      record_x = {record_q[0], record_k[0]};
      record_y = {record_q[1], record_k[1]};
      record_final = !send_kept64 && !send_kept32[record_q];
    end
  end

  logic [127:0] record;

  always_comb begin
    record = '0;
    record[63:0] = send_info[28] ? record_rd_data : 64'd0;
    record[87:64] = send_info[23:0];
    record[90:88] = send_info[26:24];
    record[91] = send_info[27];
    record[92] = record_final;
    record[94:93] = record_size;
    record[96:95] = record_x;
    record[98:97] = record_y;
    record[99] = send_last;
    record[106:100] = send_ctu_x;
    record[113:107] = send_ctu_y;
  end

  logic dec_valid_q;
  logic record_load;
  logic [15:0] ctu_count;
  logic        ctu_counted;
  logic sending;

  assign record_load = (send_state == SEND_LOAD) && !dec_valid_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      send_state <= SEND_IDLE;
      record_rd_en <= 1'b0;
    end else begin
      record_rd_en <= 1'b0;
      case (send_state)
        SEND_IDLE: begin
          if (take_ctu) begin
            send_bank <= ctu_bank;
            send_ctu_x <= ctu_x;
            send_ctu_y <= ctu_y;
            send_kept32 <= kept;
            send_kept64 <= final64_kept;
            send_exists <= record_exists;
            send_index <= '0;
            send_state <= SEND_NEXT;
          end
        end

        SEND_NEXT: begin
          if (!send_any) begin
            send_state <= SEND_IDLE;
          end else begin
            send_index <= send_found;
            send_last <= !send_more;
            record_rd_en <= 1'b1;
            record_rd_bank <= send_bank;
            record_rd_addr <= 7'd105 + {2'b0, send_found};
            send_state <= SEND_INFO;
          end
        end

        // info word arrives one cycle after the read
        SEND_INFO: begin
          send_state <= SEND_MOTION;
        end

        SEND_MOTION: begin
          send_info <= record_rd_data[28:0];
          record_rd_en <= 1'b1;
          record_rd_addr <= 7'(send_index * 5) + {4'd0, record_rd_data[26:24]};
          send_state <= SEND_WAIT;
        end

        SEND_WAIT: begin
          send_state <= SEND_LOAD;
        end

        // motion word is on the store output from here on
        SEND_LOAD: begin
          if (record_load) begin
            send_index <= send_index + 5'd1;
            send_state <= SEND_NEXT;
          end
        end

        default: send_state <= SEND_IDLE;
      endcase
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      dec_valid_q <= 1'b0;
      ctu_count <= '0;
      ctu_counted <= 1'b0;
    end else begin
      if (record_load) begin
        dec_valid_q <= 1'b1;
      end else if (dec_ready) begin
        dec_valid_q <= 1'b0;
      end
      // counted a cycle after the last record leaves, to keep dec_ready off the adder
      ctu_counted <= dec_valid_q && dec_ready && dec_data[99];
      // two byte counters, the upper one stepping when the lower one wraps
      if (ctu_counted) begin
        ctu_count[7:0] <= ctu_count[7:0] + 8'd1;
        if (&ctu_count[7:0]) begin
          ctu_count[15:8] <= ctu_count[15:8] + 8'd1;
        end
      end
    end
    if (record_load) begin
      dec_data <= record;
    end
  end

  assign dec_valid = dec_valid_q && port_reset_n;

  // CTU end: write-back, records taken, release of both stream halves
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ctu_finalized <= 1'b0;
      context_written <= 1'b0;
      released <= 1'b0;
      ctu_release <= 1'b0;
      src_release <= 1'b0;
      ctu_done <= 1'b0;
      sending <= 1'b0;
    end else begin
      ctu_release <= 1'b0;
      src_release <= 1'b0;
      ctu_done <= 1'b0;
      if (final64) begin
        ctu_finalized <= 1'b1;
      end
      if (context_done) begin
        context_written <= 1'b1;
      end
      if (take_ctu) begin
        ctu_finalized <= 1'b0;
        released <= 1'b1;
      end
      if (released && context_written) begin
        released <= 1'b0;
        context_written <= 1'b0;
        ctu_release <= 1'b1;
        src_release <= 1'b1;
        ctu_done <= 1'b1;
      end
      sending <= (send_state != SEND_IDLE) || dec_valid_q;
    end
  end

  logic working;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      working <= 1'b0;
      running <= 1'b0;
    end else begin
      if (ctu_start) begin
        working <= 1'b1;
      end else if (ctu_done) begin
        working <= 1'b0;
      end
      if (ctu_start) begin
        running <= 1'b1;
      end else if (final64) begin
        running <= 1'b0;
      end
    end
  end

  assign status.ctu_count = ctu_count;
  assign status.busy = working || sending || ctu_valid;

endmodule
