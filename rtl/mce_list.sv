// Merge list builder and neighbor context.
// One gather set collects the five spatial neighbors of the next CU ahead of time, from the
// above-row macros (which also hold the left column), the in-CTU context (skip motion read
// back from the list store, incoming motion through the ingest read port) and one corner
// register. The next 16x16
// CU is gathered while its predecessor is still being evaluated, and a neighbor that is
// still being decided is resolved in place when its decision arrives. A 32x32 or 64x64 CU
// is gathered once its neighbors are final. The six-stage build puts each list into
// registers for the scheduler, and the list store receives a copy in the background.
module mce_list
  import mce_pkg::*;
(
  input  logic                clk,
  input  logic                rst_n,
  input  config_t             cfg,
  input  logic                ctu_start,
  input  logic [6:0]          ctu_x,
  input  logic [6:0]          ctu_y,

  // ingest read ports
  output logic                mot_rd_en,
  output logic [7:0]          mot_rd_addr,
  input  motion_t             mot_rd_data,
  output logic                col_rd_en,
  output logic [4:0]          col_rd_addr,
  input  colocated_half_t     col_rd_l0,
  input  colocated_half_t     col_rd_l1,

  // CUs of the CTU that lie inside the picture
  output logic [15:0]         exists16,
  output logic [3:0]          exists32,
  output logic                exists64,

  // current list of each size
  output logic [2:0]          list_valid,
  output logic [2:0]          list_new,
  output logic [2:0][1:0]     list_cu_x,
  output logic [2:0][1:0]     list_cu_y,
  output motion_t [2:0][4:0]  list_motion,
  output logic [2:0][4:0]     list_flagged,

  // results, for the best motion of each size
  input  logic                res_valid,
  input  logic [1:0]          res_size,
  input  logic [2:0]          res_merge_idx,
  input  logic                res_commit,

  // decisions
  input  logic [2:0]          decided,
  input  logic                decided16,
  input  logic [3:0]          decided16_block,
  input  logic                decided16_skip,
  input  logic                decided16_release,
  input  logic                final32,
  input  logic [1:0]          final32_quad,
  input  logic                final32_kept,
  input  logic                final32_release,
  input  logic                final64,
  input  logic                final64_kept,
  output logic                context_done,
  output logic                ctu_bank,

  // list store access for the decision writer
  input  logic                info_valid,
  input  logic                info_bank,
  input  logic [6:0]          info_addr,
  input  logic [63:0]         info_data,
  output logic                info_ready,
  input  logic                record_rd_en,
  input  logic                record_rd_bank,
  input  logic [6:0]          record_rd_addr,
  output logic [63:0]         record_rd_data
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

  localparam logic [1:0] EMPTY = 2'd0;
  localparam logic [1:0] GATHER = 2'd1;
  localparam logic [1:0] HOLD = 2'd2;
  localparam logic [1:0] BUILD = 2'd3;

  localparam logic [4:0] NO_SMALL = 5'd16;
  localparam logic [2:0] NO_LARGE = 3'd5;

  // left-column rows that can be neighbors, numbered as stored
  function automatic logic [2:0] left_row(input logic [3:0] row);
    case (row)
      4'd3: left_row = 3'd0;
      4'd4: left_row = 3'd1;
      4'd7: left_row = 3'd2;
      4'd8: left_row = 3'd3;
      4'd11: left_row = 3'd4;
      4'd12: left_row = 3'd5;
      default: left_row = 3'd6;
    endcase
  endfunction

  // Picture geometry in 4x4 units
  logic [10:0] width4;
  logic [10:0] height4;
  logic [11:0] origin_x4;
  logic [11:0] origin_y4;

  assign width4 = cfg.pic_width[12:2];
  assign height4 = cfg.pic_height[12:2];
  assign origin_x4 = {1'b0, ctu_x, 4'd0};
  assign origin_y4 = {1'b0, ctu_y, 4'd0};

  // CU existence, registered after the CTU start
  logic [15:0] exists16_next;
  logic [3:0]  exists32_next;
  logic        exists64_next;

  always_comb begin
    for (int z = 0; z < 16; z++) begin
      logic [11:0] right;
      logic [11:0] bottom;
      right = origin_x4 + 12'(4 * (2 * ((z >> 2) & 1) + (z & 1))) + 12'd4;
      bottom = origin_y4 + 12'(4 * (2 * ((z >> 3) & 1) + ((z >> 1) & 1))) + 12'd4;
      exists16_next[z] = (right <= {1'b0, width4}) && (bottom <= {1'b0, height4});
    end
    for (int q = 0; q < 4; q++) begin
      exists32_next[q] = (origin_x4 + 12'(8 * (q & 1)) + 12'd8 <= {1'b0, width4})
        && (origin_y4 + 12'(8 * (q >> 1)) + 12'd8 <= {1'b0, height4});
    end
    exists64_next = (origin_x4 + 12'd16 <= {1'b0, width4}) && (origin_y4 + 12'd16 <= {1'b0, height4});
  end

  // Picture limits seen from the CTU origin, for the neighbor positions -1 to 16
  logic       begin_ctu;
  logic       has_left;
  logic       has_above;
  logic [4:0] columns_in;
  logic [4:0] rows_in;
  logic [2:0] blocks_right;
  logic [2:0] blocks_below;
  logic       last_column;
  logic       next_last_column;
  logic       last_row;

  // the last CTU column or row is the one that holds the picture's partial 64 pixels
  assign last_column = (width4[10:4] == ctu_x);
  assign next_last_column = (width4[10:4] == ctu_x + 7'd1);
  assign last_row = (height4[10:4] == ctu_y);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      begin_ctu <= 1'b0;
      ctu_bank <= 1'b0;
    end else begin
      begin_ctu <= ctu_start;
      if (ctu_start) begin
        ctu_bank <= !ctu_bank;
      end
    end
    if (ctu_start) begin
      exists16 <= exists16_next;
      exists32 <= exists32_next;
      exists64 <= exists64_next;
    end
    if (begin_ctu) begin
      has_left <= (ctu_x != 7'd0);
      has_above <= (ctu_y != 7'd0);
      if (last_column) begin
        columns_in <= {1'b0, width4[3:0]};
        blocks_right <= {1'b0, width4[3:2]};
      end else if (next_last_column) begin
        columns_in <= (width4[3:0] == 4'd0) ? 5'd16 : 5'd17;
        blocks_right <= {1'b1, width4[3:2]};
      end else begin
        columns_in <= 5'd17;
        blocks_right <= 3'd7;
      end
      rows_in <= last_row ? {1'b0, height4[3:0]} : 5'd16;
      blocks_below <= last_row ? {1'b0, height4[3:2]} : 3'd7;
    end
  end

  // Targets: 16x16 CUs in z-order, and the larger CUs as 32x32 q0, 64x64, 32x32 q1 to q3
  logic [4:0] small_target;
  logic [2:0] large_target;
  logic [4:0] large_exists;
  logic [4:0] small_after;
  logic [2:0] large_after;
  logic [4:0] small_first;
  logic [2:0] large_first;

  assign large_exists = {exists32[3], exists32[2], exists32[1], exists64, exists32[0]};

  always_comb begin
    small_after = NO_SMALL;
    for (int z = 15; z >= 0; z--) begin
      if (exists16[z] && 5'(z) > small_target) begin
        small_after = 5'(z);
      end
    end
    small_first = NO_SMALL;
    for (int z = 15; z >= 0; z--) begin
      if (exists16[z]) begin
        small_first = 5'(z);
      end
    end
    large_after = NO_LARGE;
    for (int i = 4; i >= 0; i--) begin
      if (large_exists[i] && 3'(i) > large_target) begin
        large_after = 3'(i);
      end
    end
    large_first = NO_LARGE;
    for (int i = 4; i >= 0; i--) begin
      if (large_exists[i]) begin
        large_first = 3'(i);
      end
    end
  end

  // next 16x16 target and next larger target: size, position in 16-pixel units, quadrant, record index
  logic [1:0]      target_valid;
  logic [1:0][1:0] target_size;
  logic [1:0][1:0] target_x;
  logic [1:0][1:0] target_y;
  logic [1:0][1:0] target_quad;
  logic [1:0][4:0] target_index;
  logic [1:0][3:0] target_z;

  always_comb begin
    target_valid[0] = (small_target != NO_SMALL);
    target_size[0] = 2'd0;
    target_x[0] = {small_target[2], small_target[0]};
    target_y[0] = {small_target[3], small_target[1]};
    target_quad[0] = small_target[3:2];
    target_index[0] = 5'(small_target[3:2] * 5) + {3'd0, small_target[1:0]};
    target_z[0] = small_target[3:0];

    target_valid[1] = (large_target != NO_LARGE);
    if (large_target == 3'd1) begin
      target_size[1] = 2'd2;
      target_quad[1] = 2'd0;
      target_index[1] = 5'd20;
    end else begin
      target_size[1] = 2'd1;
      target_quad[1] = (large_target == 3'd0) ? 2'd0 : 2'(large_target - 3'd1);
      target_index[1] = 5'(target_quad[1] * 5) + 5'd4;
    end
    target_x[1] = (target_size[1] == 2'd2) ? 2'd0 : {target_quad[1][0], 1'b0};
    target_y[1] = (target_size[1] == 2'd2) ? 2'd0 : {target_quad[1][1], 1'b0};
    target_z[1] = {target_quad[1], 2'b00};
  end

  // Neighbor context. Skip motion inside the CTU is read back from the list store, so only
  // the store address of each decided block and kept quadrant is held here.
  logic [59:0]     corner_word;
  logic [15:0]     context_skip;
  logic [15:0]     context_decided;
  logic [3:0]      context_final;
  logic [15:0][6:0] context_addr;
  logic [3:0]      quad_kept;
  logic [3:0][6:0] quad_addr;
  logic [2:0][2:0] best_index;

  motion_t         best16;
  motion_t         best32;
  motion_t         best64;

  always_ff @(posedge clk) begin
    if (res_valid && res_commit) begin
      best_index[res_size] <= res_merge_idx;
    end
  end

  // the decided CU's list stays in its registers until the next list of that size
  assign best16 = list_motion[0][best_index[0]];
  assign best32 = list_motion[1][best_index[1]];
  assign best64 = list_motion[2][best_index[2]];

  // context after this cycle's decision events
  logic [15:0] kept_hit;
  logic [15:0] skip_hit;
  logic [15:0] context_skip_next;
  logic [15:0] context_decided_next;
  logic [3:0]  context_final_next;

  always_comb begin
    for (int b = 0; b < 16; b++) begin
      logic [1:0] quad;
      quad = 2'(2 * ((b >> 3) & 1) + ((b >> 1) & 1));
      kept_hit[b] = final32 && final32_kept && (final32_quad == quad);
      skip_hit[b] = decided16 && decided16_skip && (decided16_block == 4'(b));
      context_skip_next[b] = context_skip[b] || kept_hit[b] || skip_hit[b];
      context_decided_next[b] = context_decided[b] || (decided16 && decided16_block == 4'(b));
    end
    for (int q = 0; q < 4; q++) begin
      context_final_next[q] = context_final[q] || (final32 && final32_quad == 2'(q));
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n || ctu_start) begin
      context_skip <= '0;
      context_decided <= '0;
      context_final <= '0;
      quad_kept <= '0;
    end else begin
      context_skip <= context_skip_next;
      context_decided <= context_decided_next;
      context_final <= context_final_next;
      if (final32 && final32_kept) begin
        quad_kept[final32_quad] <= 1'b1;
        quad_addr[final32_quad] <= 7'(25 * final32_quad + 20) + {4'd0, best_index[1]};
      end
    end
    if (decided16) begin
      context_addr[decided16_block] <= 7'(25 * {decided16_block[3], decided16_block[1]}
        + 5 * {decided16_block[2], decided16_block[0]}) + {4'd0, best_index[0]};
    end
  end

  // Write-back sequencer state, declared here for the shared read port
  logic       final_kept;
  logic       writeback_active;
  logic [3:0] writeback_step;
  logic [3:0] writeback_x;
  logic [3:0] writeback_y;

  // Gather set
  logic [1:0]         phase;
  logic               set_large;
  motion_t [4:0]      slot_word;
  logic [4:0][59:0]   slot_body;
  logic [4:0]         slot_static;
  logic [4:0]         slot_inside;
  logic [4:0]         slot_needs_final;
  logic [4:0][3:0]    slot_block;
  logic [4:0]         slot_resolved;
  logic [4:0]         slot_settled;
  logic [1:0]         temporal_asked;

  // Temporal candidates, one result for the next 16x16 CU and one for the next larger CU
  logic          temporal_idle;
  logic          temporal_request;
  logic          temporal_kind;
  motion_t [1:0] temporal_word;
  logic [1:0]    temporal_flag0;
  logic [1:0]    temporal_flag1;
  logic [1:0]    temporal_available;
  logic [1:0]    temporal_ready;

  // dependencies of the targets: a 16x16 CU waits for its predecessors in the quadrant and
  // for the quadrants before it, a 32x32 CU for the quadrants before it. A 16x16 CU may be
  // gathered before the quadrants ahead of it are final, but only once their 32x32 CUs have been
  // built, and its list is built only when they are final, so that 16x16 decisions come in
  // quadrant order. A quadrant outside the picture is taken as final at once: it closes a cycle
  // after the one before it, which would cost the turnaround a cycle, and no decision comes from it.
  logic small_free;
  logic large_free;
  logic small_first_pick;
  logic small_pick_ok;
  logic small_quads_final;

  always_comb begin
    small_free = 1'b1;
    for (int z = 0; z < 16; z++) begin
      logic [3:0] zi;
      logic [3:0] block;
      zi = 4'(z);
      block = {zi[3], zi[1], zi[2], zi[0]};
      if (exists16[z] && 5'(z) < small_target && zi[3:2] == small_target[3:2] && !context_decided[block]) begin
        small_free = 1'b0;
      end
    end
    for (int q = 0; q < 4; q++) begin
      if (2'(q) < small_target[3:2] && !context_final[q]) begin
        small_free = 1'b0;
      end
    end
    // a larger CU is gathered only when it can go straight on to its build
    large_free = temporal_asked[1] && temporal_ready[1];
    for (int q = 0; q < 4; q++) begin
      if (2'(q) < target_quad[1] && target_size[1] == 2'd1 && !context_final[q]) begin
        large_free = 1'b0;
      end
    end
    small_pick_ok = target_valid[0]
      && !(target_valid[1] && target_size[1] == 2'd1 && target_quad[1] < target_quad[0]);
    small_first_pick = small_pick_ok && (small_free || !(target_valid[1] && large_free));
    small_quads_final = 1'b1;
    for (int q = 0; q < 4; q++) begin
      if (2'(q) < target_quad[0] && !context_final_next[q] && (exists32[q] || (|exists16[4 * q +: 4]))) begin
        small_quads_final = 1'b0;
      end
    end
  end

  // Gather sequencer, one neighbor per cycle
  logic       gather_active;
  logic [2:0] gather_step;
  logic       gather_start;

  assign gather_start = (phase == EMPTY) && !gather_active && !writeback_active && !begin_ctu
    && (small_pick_ok || (target_valid[1] && large_free));

  // neighbor position of the step, relative to the CTU in 4x4 units, registered before the reads
  logic [1:0]       issue_size;
  logic [1:0]       issue_x;
  logic [1:0]       issue_y;
  logic [3:0]       issue_z;
  logic [1:0]       issue_quad;
  logic signed [5:0] neighbor_x;
  logic signed [5:0] neighbor_y;
  logic [4:0]       span4;
  logic [9:0]       column;
  logic             in_picture;
  logic             next_available;
  logic             next_inside;
  logic             next_above;
  logic             next_left;
  logic [3:0]       next_block;
  logic [3:0]       next_block_z;
  logic             next_corner;
  logic [1:0]       next_store_bank;
  logic [7:0]       next_store_addr;

  assign issue_size = target_size[set_large];
  assign issue_x = target_x[set_large];
  assign issue_y = target_y[set_large];
  assign issue_z = target_z[set_large];
  assign issue_quad = target_quad[set_large];
  assign span4 = 5'd4 << issue_size;

  always_comb begin
    logic signed [5:0] x4;
    logic signed [5:0] y4;
    logic signed [5:0] s4;
    x4 = $signed({2'b00, issue_x, 2'b00});
    y4 = $signed({2'b00, issue_y, 2'b00});
    s4 = $signed({1'b0, span4});
    case (gather_step)
      3'd0: begin
        neighbor_x = x4 - 6'sd1;
        neighbor_y = y4 + s4 - 6'sd1;
      end
      3'd1: begin
        neighbor_x = x4 + s4 - 6'sd1;
        neighbor_y = y4 - 6'sd1;
      end
      3'd2: begin
        neighbor_x = x4 + s4;
        neighbor_y = y4 - 6'sd1;
      end
      3'd3: begin
        neighbor_x = x4 - 6'sd1;
        neighbor_y = y4 + s4;
      end
      default: begin
        neighbor_x = x4 - 6'sd1;
        neighbor_y = y4 - 6'sd1;
      end
    endcase

    in_picture = ((neighbor_x < 0) ? has_left : (neighbor_x < $signed({1'b0, columns_in})))
      && ((neighbor_y < 0) ? has_above : (neighbor_y < $signed({1'b0, rows_in})));

    next_block = {neighbor_y[3:2], neighbor_x[3:2]};
    next_block_z = {neighbor_y[3], neighbor_x[3], neighbor_y[2], neighbor_x[2]};
    next_above = (neighbor_y < 0);
    next_left = (neighbor_y >= 0) && (neighbor_x < 0) && (neighbor_y < 6'sd16);
    next_inside = (neighbor_x >= 0) && (neighbor_y >= 0) && (neighbor_x < 6'sd16) && (neighbor_y < 6'sd16);
    next_available = in_picture && (next_above || next_left || (next_inside && next_block_z < issue_z));
    next_corner = (neighbor_x < 0) && (neighbor_y < 0);

    // above words by column, left words by row in bank 0 from address 128
    column = {ctu_x[5:0], 4'd0} + 10'(neighbor_x);
    if (next_above) begin
      next_store_bank = {column[2], column[1:0] != 2'd0};
      next_store_addr = {1'b0, column[9:3]};
    end else begin
      next_store_bank = 2'd0;
      next_store_addr = {5'b10000, left_row(neighbor_y[3:0])};
    end
  end

  // issue stage
  logic             issue_valid;
  logic [2:0]       issue_slot;
  logic             issue_available;
  logic             issue_inside;
  logic [3:0]       issue_block;
  logic             issue_corner;
  logic [1:0]       issue_store_bank;
  logic [7:0]       issue_store_addr;
  logic [7:0]       issue_addr;
  logic [1:0]       issue_target_quad;

  always_ff @(posedge clk) begin
    if (!rst_n || ctu_start) begin
      issue_valid <= 1'b0;
    end else begin
      issue_valid <= gather_active && (gather_step <= 3'd4);
    end
    issue_slot <= gather_step;
    issue_available <= next_available;
    issue_inside <= next_inside;
    issue_block <= next_block;
    issue_corner <= next_corner;
    issue_store_bank <= next_store_bank;
    issue_store_addr <= next_store_addr;
    issue_addr <= {neighbor_y[3:0], neighbor_x[3:0]};
    issue_target_quad <= issue_quad;
  end

  // Write-back position: the kept columns of the bottom row, then the left-column rows
  function automatic logic [7:0] writeback_position(input logic [3:0] step);
    logic [3:0] x;
    logic [3:0] y;
    if (!step[3]) begin
      x = {step[2:1], step[0], step[0]};
      y = 4'd15;
    end else begin
      x = 4'd15;
      case (step[2:0])
        3'd0: y = 4'd3;
        3'd1: y = 4'd4;
        3'd2: y = 4'd7;
        3'd3: y = 4'd8;
        3'd4: y = 4'd11;
        default: y = 4'd12;
      endcase
    end
    writeback_position = {y, x};
  endfunction

  assign {writeback_y, writeback_x} = writeback_position(writeback_step);

  // The write-back's list-store read is looked up a step ahead, since the context no
  // longer changes once the CTU is final.
  logic [3:0] writeback_next_block;
  logic       writeback_skip;
  logic [6:0] writeback_addr;

  always_comb begin
    logic [7:0] position;
    position = writeback_position(writeback_active ? writeback_step + 4'd1 : 4'd0);
    writeback_next_block = {position[7:6], position[3:2]};
  end

  always_ff @(posedge clk) begin
    writeback_skip <= context_skip[writeback_next_block];
    if (quad_kept[{writeback_next_block[3], writeback_next_block[1]}]) begin
      writeback_addr <= quad_addr[{writeback_next_block[3], writeback_next_block[1]}];
    end else begin
      writeback_addr <= context_addr[writeback_next_block];
    end
  end

  logic gather_issue;
  logic gather_read;
  logic writeback_issue;

  assign gather_issue = issue_valid;
  assign gather_read = gather_issue && issue_available && issue_inside;
  assign writeback_issue = writeback_active && (writeback_step <= 4'd13);

  always_comb begin
    mot_rd_en = gather_read || writeback_issue;
    if (writeback_active) begin
      mot_rd_addr = {writeback_y, writeback_x};
    end else begin
      mot_rd_addr = issue_addr;
    end
  end

  // skip motion of the block being read, from the list store of this CTU
  logic [3:0] read_block;
  logic [1:0] read_quad;
  logic       read_skip;
  logic       context_read_en;
  logic [6:0] context_read_addr;

  always_comb begin
    read_block = issue_block;
    read_quad = {read_block[3], read_block[1]};
    read_skip = writeback_active ? writeback_skip : context_skip[read_block];
    context_read_en = (gather_read || writeback_issue) && read_skip;
    // list store address of the chosen candidate, kept ready per block and quadrant
    if (writeback_active) begin
      context_read_addr = writeback_addr;
    end else begin
      context_read_addr = quad_kept[read_quad] ? quad_addr[read_quad] : context_addr[read_block];
    end
  end

  // returning reads, two cycles
  logic [1:0]       return_valid;
  logic [1:0][2:0]  return_slot;
  logic [1:0]       return_writeback;
  logic [1:0]       return_skip;
  logic [1:0]       return_stored;
  logic [1:0]       return_bank;
  logic [1:0][3:0]  return_step;
  logic [59:0]      context_read;
  logic [1:0][63:0] store_rdata;
  logic [3:0][63:0] above_rdata;
  logic             stored_read;

  // above and left neighbors from the above-row macros, except the corner
  assign stored_read = gather_issue && issue_available && !issue_inside && !issue_corner;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      return_valid <= '0;
    end else begin
      return_valid <= {return_valid[0], gather_read || writeback_issue || stored_read};
    end
    return_slot <= {return_slot[0], issue_slot};
    return_writeback <= {return_writeback[0], writeback_active};
    return_skip <= {return_skip[0], context_read_en};
    return_stored <= {return_stored[0], stored_read};
    return_bank <= issue_store_bank;
    return_step <= {return_step[0], writeback_step};
    if (return_valid[0] && return_stored[0]) begin
      context_read <= above_rdata[return_bank][59:0];
    end else if (return_valid[0] && return_skip[0]) begin
      context_read <= store_rdata[ctu_bank][59:0];
    end
  end

  // word at a returning read: skip motion from the store, else incoming motion
  motion_t return_word;

  always_comb begin
    if (return_writeback[1] && final_kept) begin
      return_word = best64;
    end else if (return_skip[1] || return_stored[1]) begin
      return_word = {4'd0, context_read};
    end else begin
      return_word = mot_rd_data;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n || ctu_start) begin
      gather_active <= 1'b0;
      gather_step <= '0;
    end else if (gather_active) begin
      gather_step <= gather_step + 3'd1;
      if (gather_step == 3'd7) begin
        gather_active <= 1'b0;
      end
    end else if (gather_start) begin
      gather_active <= 1'b1;
      gather_step <= '0;
    end
  end

  always_comb begin
    for (int n = 0; n < 5; n++) begin
      slot_word[n] = {4'd0, slot_body[n]};
    end
  end

  // Slots. A decision that arrives while a read is on its way resolves the slot at once,
  // and the read then leaves the slot alone. A decision always concerns the 16x16 CU whose
  // list is in the registers, and a quadrant close that CU's quadrant, so each slot compares
  // its block with that CU ahead of time.
  logic [4:0]    slot_current;
  logic [4:0]    slot_current_quad;
  logic [4:0]    kept_match;
  logic [4:0]    skip_match;
  logic [4:0]    event_match;
  logic [4:0]    settled;
  motion_t [4:0] resolved_word;

  always_ff @(posedge clk) begin
    for (int n = 0; n < 5; n++) begin
      if (gather_issue && issue_slot == 3'(n)) begin
        slot_current[n] <= issue_available && issue_inside && (issue_block == {list_cu_y[0], list_cu_x[0]});
        slot_current_quad[n] <= issue_available && issue_inside
          && ({issue_block[3], issue_block[1]} == {list_cu_y[0][1], list_cu_x[0][1]});
      end else begin
        slot_current[n] <= slot_inside[n] && slot_static[n] && (slot_block[n] == {list_cu_y[0], list_cu_x[0]});
        slot_current_quad[n] <= slot_inside[n] && slot_static[n]
          && ({slot_block[n][3], slot_block[n][1]} == {list_cu_y[0][1], list_cu_x[0][1]});
      end
    end
  end

  decision_of_current_cu : assert property (@(posedge clk)
    !(decided16 && decided16_block != {list_cu_y[0], list_cu_x[0]}));

  always_comb begin
    for (int n = 0; n < 5; n++) begin
      kept_match[n] = final32 && final32_kept && slot_current_quad[n];
      skip_match[n] = decided16 && decided16_skip && slot_current[n];
      event_match[n] = slot_needs_final[n] ? (final32 && slot_current_quad[n]) : (decided16 && slot_current[n]);
      settled[n] = slot_settled[n] || event_match[n];
      if (kept_match[n]) begin
        resolved_word[n] = best32;
      end else if (skip_match[n]) begin
        resolved_word[n] = best16;
      end else begin
        resolved_word[n] = slot_word[n];
      end
    end
  end

  // state of the issuing block, with this cycle's events compared in directly
  logic       issue_settled;
  logic       issue_kept;
  logic       issue_skip;
  logic [1:0] issue_block_quad;

  always_comb begin
    issue_block_quad = {issue_block[3], issue_block[1]};
    issue_kept = final32 && final32_kept && (final32_quad == issue_block_quad);
    issue_skip = decided16 && decided16_skip && (decided16_block == issue_block);
    if (!issue_available || !issue_inside) begin
      issue_settled = 1'b1;
    end else if (issue_block_quad != issue_target_quad) begin
      issue_settled = context_final[issue_block_quad] || (final32 && final32_quad == issue_block_quad);
    end else begin
      issue_settled = context_decided[issue_block] || (decided16 && decided16_block == issue_block);
    end
  end

  always_ff @(posedge clk) begin
    for (int n = 0; n < 5; n++) begin
      if (gather_issue && issue_slot == 3'(n)) begin
        slot_static[n] <= issue_available;
        slot_inside[n] <= issue_inside;
        slot_block[n] <= issue_block;
        slot_needs_final[n] <= ({issue_block[3], issue_block[1]} != issue_target_quad);
        slot_settled[n] <= issue_settled;
        slot_resolved[n] <= 1'b0;
        if (!issue_available) begin
          slot_body[n] <= '0;
        end else if (issue_corner) begin
          slot_body[n] <= corner_word;
        end else if (!issue_inside) begin
          slot_body[n] <= '0;
        end else if (issue_kept) begin
          slot_body[n] <= best32[59:0];
          slot_resolved[n] <= 1'b1;
        end else if (issue_skip) begin
          slot_body[n] <= best16[59:0];
          slot_resolved[n] <= 1'b1;
        end
      end else begin
        slot_settled[n] <= settled[n];
        if (kept_match[n] || skip_match[n]) begin
          slot_body[n] <= resolved_word[n][59:0];
          slot_resolved[n] <= 1'b1;
        end else if (return_valid[1] && !return_writeback[1] && return_slot[1] == 3'(n)
                     && !slot_resolved[n]) begin
          slot_body[n] <= return_word[59:0];
        end
      end
    end
  end

  assign temporal_request = temporal_idle && !begin_ctu
    && ((target_valid[0] && !temporal_asked[0]) || (target_valid[1] && !temporal_asked[1]));
  assign temporal_kind = !(target_valid[0] && !temporal_asked[0]);

  mce_list_temporal u_temporal (
    .clk                (clk),
    .rst_n              (rst_n),
    .cfg                (cfg),
    .blocks_right       (blocks_right),
    .blocks_below       (blocks_below),
    .request            (temporal_request),
    .request_set        (temporal_kind),
    .request_size       (target_size[temporal_kind]),
    .request_cu_x       (target_x[temporal_kind]),
    .request_cu_y       (target_y[temporal_kind]),
    .idle               (temporal_idle),
    .col_rd_en          (col_rd_en),
    .col_rd_addr        (col_rd_addr),
    .col_rd_l0          (col_rd_l0),
    .col_rd_l1          (col_rd_l1),
    .result_word        (temporal_word),
    .result_flag0       (temporal_flag0),
    .result_flag1       (temporal_flag1),
    .result_available   (temporal_available),
    .result_ready       (temporal_ready)
  );

  // Build start
  logic [2:0][4:0] write_pending;
  logic [1:0]      build_target_size;
  logic            build_start;
  logic [4:0]      build_available;

  assign build_target_size = target_size[set_large];

  always_comb begin
    build_start = (phase == HOLD)
      && temporal_asked[set_large] && temporal_ready[set_large]
      && (&settled)
      && (set_large || small_quads_final)
      && (!list_valid[build_target_size] || decided[build_target_size])
      && (write_pending[build_target_size] == '0);
    for (int n = 0; n < 5; n++) begin
      build_available[n] = slot_static[n] && (resolved_word[n].pred_l0 || resolved_word[n].pred_l1);
    end
  end

  // target_size is 0 for the small target and 1 or 2 for the large, and set_large is loaded at the gather start
  build_target_in_range : assert property (@(posedge clk) phase == HOLD |-> build_target_size <= 2'd2);

  logic          build_valid;
  logic          build_large;
  logic [1:0]    build_size;
  motion_t [4:0] build_word;
  logic [4:0]    build_flagged;

  mce_list_build u_build (
    .clk                (clk),
    .rst_n              (rst_n),
    .cfg                (cfg),
    .in_valid           (build_start),
    .in_kind            (set_large),
    .in_size            (build_target_size),
    .in_available       (build_available),
    .set_word           (slot_word),
    .temporal_word      (temporal_word),
    .temporal_flag0     (temporal_flag0),
    .temporal_flag1     (temporal_flag1),
    .temporal_available (temporal_available),
    .out_valid          (build_valid),
    .out_kind           (build_large),
    .out_size           (build_size),
    .out_word           (build_word),
    .out_flagged        (build_flagged)
  );

  // Set phase and targets
  always_ff @(posedge clk) begin
    if (!rst_n || ctu_start) begin
      phase <= EMPTY;
      temporal_asked <= '0;
      small_target <= NO_SMALL;
      large_target <= NO_LARGE;
    end else if (begin_ctu) begin
      small_target <= small_first;
      large_target <= large_first;
    end else begin
      if (gather_start) begin
        phase <= GATHER;
        set_large <= !small_first_pick;
      end
      if (gather_active && gather_step == 3'd7) begin
        phase <= HOLD;
      end
      if (build_start) begin
        phase <= BUILD;
      end
      if (build_valid) begin
        phase <= EMPTY;
        temporal_asked[build_large] <= 1'b0;
        if (build_large) begin
          large_target <= large_after;
        end else begin
          small_target <= small_after;
        end
      end
      if (temporal_request) begin
        temporal_asked[temporal_kind] <= 1'b1;
      end
    end
  end

  // List registers, without the zero field
  logic [2:0][4:0][59:0] list_body;

  always_comb begin
    for (int z = 0; z < 3; z++) begin
      for (int i = 0; i < 5; i++) begin
        list_motion[z][i] = {4'd0, list_body[z][i]};
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n || ctu_start) begin
      list_valid <= '0;
      list_new <= '0;
    end else begin
      list_new <= '0;
      for (int z = 0; z < 3; z++) begin
        if (decided[z]) begin
          list_valid[z] <= 1'b0;
        end
        if (build_valid && build_size == 2'(z)) begin
          list_valid[z] <= 1'b1;
          list_new[z] <= 1'b1;
        end
      end
    end
    if (build_valid) begin
      for (int i = 0; i < 5; i++) begin
        list_body[build_size][i] <= build_word[i][59:0];
      end
      list_flagged[build_size] <= build_flagged;
      list_cu_x[build_size] <= target_x[build_large];
      list_cu_y[build_size] <= target_y[build_large];
    end
  end

  // Write-back of the final motion
  logic       writeback_pending;

  always_ff @(posedge clk) begin
    if (!rst_n || ctu_start) begin
      writeback_pending <= 1'b0;
      writeback_active <= 1'b0;
      writeback_step <= '0;
      context_done <= 1'b0;
    end else begin
      context_done <= 1'b0;
      if (final64) begin
        writeback_pending <= 1'b1;
        final_kept <= final64_kept;
      end
      if (writeback_pending && !gather_active) begin
        writeback_pending <= 1'b0;
        writeback_active <= 1'b1;
        writeback_step <= '0;
      end
      if (writeback_active) begin
        writeback_step <= writeback_step + 4'd1;
        if (writeback_step == 4'd15) begin
          writeback_active <= 1'b0;
          context_done <= 1'b1;
        end
      end
    end
  end

  // Above-row store. Only 4x4 columns 0 and 3 mod 4 are kept, where the neighbors of
  // 16-aligned CUs lie: macro {column[2], column[1:0] != 0}, address column / 8. Macro 0
  // keeps the left column from address 128.
  logic [3:0]       above_ce;
  logic [3:0]       above_we;
  logic [3:0][7:0]  above_addr;
  logic [63:0]      above_wdata;
  logic [3:0]       return_x;
  logic [1:0]       return_above_bank;
  logic             return_to_above;
  logic             return_to_left;
  logic [2:0]       return_left;
  logic             corner_read;
  logic             corner_return;

  // the next CTU's B2 is this CTU's column 15 of the row above, read before it is written
  assign corner_read = writeback_active && (writeback_step == 4'd0);

  always_comb begin
    return_x = {return_step[1][2:1], return_step[1][0], return_step[1][0]};
    return_above_bank = {return_x[2], return_x[0]};
    return_to_above = return_valid[1] && return_writeback[1] && !return_step[1][3];
    return_to_left = return_valid[1] && return_writeback[1] && (return_step[1][3] || return_step[1][2:0] == 3'd7);
    return_left = return_step[1][3] ? return_step[1][2:0] : 3'd6;

    above_ce = '0;
    above_we = '0;
    above_addr = '0;
    above_wdata = return_word;
    if (stored_read) begin
      above_ce[issue_store_bank] = 1'b1;
      above_addr[issue_store_bank] = issue_store_addr;
    end
    if (corner_read) begin
      above_ce[3] = 1'b1;
      above_addr[3] = {1'b0, ctu_x[5:0], 1'b1};
    end
    if (return_to_above) begin
      above_ce[return_above_bank] = 1'b1;
      above_we[return_above_bank] = 1'b1;
      above_addr[return_above_bank] = {1'b0, ctu_x[5:0], return_x[3]};
    end
    if (return_to_left) begin
      above_ce[0] = 1'b1;
      above_we[0] = 1'b1;
      above_addr[0] = {5'b10000, return_left};
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      corner_return <= 1'b0;
    end else begin
      corner_return <= corner_read;
    end
    if (corner_return) begin
      corner_word <= above_rdata[3][59:0];
    end
  end

  mce_sram_256x64 u_above0 (
    .clk   (clk),
    .ce    (above_ce[0]),
    .we    (above_we[0]),
    .addr  (above_addr[0]),
    .wdata (above_wdata),
    .rdata (above_rdata[0])
  );

  mce_sram_256x64 u_above1 (
    .clk   (clk),
    .ce    (above_ce[1]),
    .we    (above_we[1]),
    .addr  (above_addr[1]),
    .wdata (above_wdata),
    .rdata (above_rdata[1])
  );

  mce_sram_256x64 u_above2 (
    .clk   (clk),
    .ce    (above_ce[2]),
    .we    (above_we[2]),
    .addr  (above_addr[2]),
    .wdata (above_wdata),
    .rdata (above_rdata[2])
  );

  mce_sram_256x64 u_above3 (
    .clk   (clk),
    .ce    (above_ce[3]),
    .we    (above_we[3]),
    .addr  (above_addr[3]),
    .wdata (above_wdata),
    .rdata (above_rdata[3])
  );

  // List store, ping-pong by CTU
  logic [2:0][6:0] write_base;
  logic [2:0]      write_bank;
  logic            writer_valid;
  logic [1:0]      writer_size;
  logic [2:0]      writer_slot;
  logic            writer_bank;
  logic [1:0]      store_ce;
  logic [1:0]      store_we;
  logic [1:0][6:0] store_addr;
  logic [1:0][63:0] store_wdata;
  logic            record_bank_q;

  always_comb begin
    writer_valid = 1'b0;
    writer_size = '0;
    writer_slot = '0;
    for (int z = 2; z >= 0; z--) begin
      for (int i = 4; i >= 0; i--) begin
        if (write_pending[z][i]) begin
          writer_valid = 1'b1;
          writer_size = 2'(z);
          writer_slot = 3'(i);
        end
      end
    end
    writer_bank = write_bank[writer_size];

    store_ce = '0;
    store_we = '0;
    store_addr = '0;
    store_wdata = '0;
    info_ready = 1'b0;
    // the decision writer reads the previous CTU's bank, the context reads this CTU's
    for (int b = 0; b < 2; b++) begin
      if (record_rd_en && record_rd_bank == 1'(b)) begin
        store_ce[b] = 1'b1;
        store_addr[b] = record_rd_addr;
      end else if (context_read_en && ctu_bank == 1'(b)) begin
        store_ce[b] = 1'b1;
        store_addr[b] = context_read_addr;
      end else if (info_valid && info_bank == 1'(b)) begin
        store_ce[b] = 1'b1;
        store_we[b] = 1'b1;
        store_addr[b] = info_addr;
        store_wdata[b] = info_data;
        info_ready = 1'b1;
      end else if (writer_valid && writer_bank == 1'(b)) begin
        store_ce[b] = 1'b1;
        store_we[b] = 1'b1;
        store_addr[b] = write_base[writer_size] + 7'(writer_slot);
        store_wdata[b] = list_motion[writer_size][writer_slot];
      end
    end
  end

  logic writer_granted;

  assign writer_granted = writer_valid && store_we[writer_bank] && !(info_valid && info_bank == writer_bank);

  // a context read never meets a record read on one bank: records start after the write-back
  context_read_alone : assert property (@(posedge clk)
    !(context_read_en && record_rd_en && record_rd_bank == ctu_bank));

  always_ff @(posedge clk) begin
    if (!rst_n || ctu_start) begin
      write_pending <= '0;
    end else begin
      if (writer_granted) begin
        write_pending[writer_size][writer_slot] <= 1'b0;
      end
      if (build_valid) begin
        write_pending[build_size] <= 5'b11111;
        write_base[build_size] <= 7'(target_index[build_large] * 5);
        write_bank[build_size] <= ctu_bank;
      end
    end
    if (record_rd_en) begin
      record_bank_q <= record_rd_bank;
    end
  end

  mce_sram_128x64 u_lists0 (
    .clk   (clk),
    .ce    (store_ce[0]),
    .we    (store_we[0]),
    .addr  (store_addr[0]),
    .wdata (store_wdata[0]),
    .rdata (store_rdata[0])
  );

  mce_sram_128x64 u_lists1 (
    .clk   (clk),
    .ce    (store_ce[1]),
    .we    (store_we[1]),
    .addr  (store_addr[1]),
    .wdata (store_wdata[1]),
    .rdata (store_rdata[1])
  );

  assign record_rd_data = store_rdata[record_bank_q];

  // Turnaround from a deciding result to the next 16x16 list: the decision reaches this
  // unit one cycle after the result, so the list must be in registers six cycles later.
  logic [2:0] turnaround_age;
  logic       turnaround_open;

  always_ff @(posedge clk) begin
    if (!rst_n || ctu_start) begin
      turnaround_open <= 1'b0;
      turnaround_age <= '0;
    end else if ((decided16 && decided16_release) || (final32 && final32_release)) begin
      turnaround_open <= 1'b1;
      turnaround_age <= '0;
    end else if (list_new[0]) begin
      turnaround_open <= 1'b0;
    end else if (turnaround_open) begin
      turnaround_age <= turnaround_age + 3'd1;
    end
  end

  turnaround_within_7 : assert property (@(posedge clk)
    !(turnaround_open && turnaround_age == 3'd5 && !list_new[0]));

endmodule
