// List builder against a direct computation of the merge lists on hand-made pictures
`timescale 1ns/1ps

module tb_list;
  import mce_pkg::*;

  logic clk = 1'b0;
  logic rst_n = 1'b0;

  always #0.5 clk = ~clk;

  config_t cfg;

  // DUT ports
  logic                ctu_start;
  logic [6:0]          ctu_x;
  logic [6:0]          ctu_y;
  logic                mot_rd_en;
  logic [7:0]          mot_rd_addr;
  motion_t             mot_rd_data;
  logic                col_rd_en;
  logic [4:0]          col_rd_addr;
  colocated_half_t     col_rd_l0;
  colocated_half_t     col_rd_l1;
  logic [15:0]         exists16;
  logic [3:0]          exists32;
  logic                exists64;
  logic [2:0]          list_valid;
  logic [2:0]          list_new;
  logic [2:0][1:0]     list_cu_x;
  logic [2:0][1:0]     list_cu_y;
  motion_t [2:0][4:0]  list_motion;
  logic [2:0][4:0]     list_flagged;
  logic                res_valid;
  logic [1:0]          res_size;
  logic [2:0]          res_merge_idx;
  logic                res_commit;
  logic [2:0]          decided;
  logic                decided16;
  logic [3:0]          decided16_block;
  logic                decided16_skip;
  logic                decided16_release;
  logic                final32;
  logic [1:0]          final32_quad;
  logic                final32_kept;
  logic                final32_release;
  logic                final64;
  logic                final64_kept;
  logic                context_done;
  logic                ctu_bank;
  logic                info_ready;
  logic [63:0]         record_rd_data;

  mce_list dut (
    .clk               (clk),
    .rst_n             (rst_n),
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
    .list_valid        (list_valid),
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
    .info_valid        (1'b0),
    .info_bank         (1'b0),
    .info_addr         (7'd0),
    .info_data         (64'd0),
    .info_ready        (info_ready),
    .record_rd_en      (1'b0),
    .record_rd_bank    (1'b0),
    .record_rd_addr    (7'd0),
    .record_rd_data    (record_rd_data)
  );

  // Ingest read ports, two cycles
  motion_t         incoming [256];
  colocated_half_t col_l0 [19];
  colocated_half_t col_l1 [19];
  motion_t         mot_stage;
  colocated_half_t col_stage_l0;
  colocated_half_t col_stage_l1;

  always @(posedge clk) begin
    if (mot_rd_en)
      mot_stage <= incoming[mot_rd_addr];
    mot_rd_data <= mot_stage;
    if (col_rd_en) begin
      col_stage_l0 <= col_l0[col_rd_addr];
      col_stage_l1 <= col_l1[col_rd_addr];
    end
    col_rd_l0 <= col_stage_l0;
    col_rd_l1 <= col_stage_l1;
  end

  // Picture state of the direct computation
  int      width;
  int      height;
  motion_t field [1024][64];
  int      cur_x;
  int      cur_y;
  motion_t decided_word [16];
  logic    decided_skip [16];
  logic    quad_kept [4];
  motion_t quad_word [4];
  int      errors = 0;
  int      lists_checked = 0;
  int      flagged_seen = 0;
  int      combined_seen = 0;
  int      temporal_seen = 0;
  int      spatial_seen = 0;

  function automatic int zscan4(int x4, int y4);
    int z;
    z = 0;
    for (int b = 0; b < 4; b++) begin
      z |= ((x4 >> b) & 1) << (2 * b);
      z |= ((y4 >> b) & 1) << (2 * b + 1);
    end
    return z;
  endfunction

  function automatic logic inter(motion_t m);
    return m.pred_l0 || m.pred_l1;
  endfunction

  // motion at a 4x4 position inside the current CTU as seen from quadrant cur_quad
  function automatic motion_t inside_word(int x4, int y4, int cur_quad, logic same_quad_decided);
    int block;
    int quad;
    block = (y4 >> 2) * 4 + (x4 >> 2);
    quad = 2 * (y4 >> 3) + (x4 >> 3);
    if (quad != cur_quad && quad_kept[quad])
      return quad_word[quad];
    if (decided_skip[block])
      return decided_word[block];
    return incoming[y4 * 16 + x4];
  endfunction

  // neighbor of a CU, or an invalid word with available 0
  function automatic logic neighbor(int xn, int yn, int x, int y, int cur_quad, output motion_t word);
    int cx;
    int cy;
    word = '0;
    if (xn < 0 || yn < 0 || xn >= width || yn >= height)
      return 1'b0;
    cx = xn >> 6;
    cy = yn >> 6;
    if (cx != (x >> 6) || cy != (y >> 6)) begin
      if (cy > (y >> 6) || (cy == (y >> 6) && cx > (x >> 6)))
        return 1'b0;
      word = field[xn >> 2][yn >> 2];
    end else begin
      if (zscan4((xn & 63) >> 2, (yn & 63) >> 2) >= zscan4((x & 63) >> 2, (y & 63) >> 2))
        return 1'b0;
      word = inside_word((xn & 63) >> 2, (yn & 63) >> 2, cur_quad, 1'b1);
    end
    return inter(word);
  endfunction

  function automatic int clip3(int low, int high, int value);
    return value < low ? low : (value > high ? high : value);
  endfunction

  function automatic int scale(int mv, int td, int tb);
    int tx;
    int factor;
    int product;
    int magnitude;
    if (td == tb || td == 0)
      return mv;
    tx = (16384 + ((td < 0 ? -td : td) >> 1)) / td;
    factor = clip3(-4096, 4095, (tb * tx + 32) >>> 6);
    product = factor * mv;
    magnitude = ((product < 0 ? -product : product) + 127) >> 8;
    return clip3(-32768, 32767, product < 0 ? -magnitude : magnitude);
  endfunction

  function automatic int sext(logic [13:0] value, int bits);
    int v;
    v = int'(value);
    if (value[bits - 1])
      v = v - (1 << bits);
    return v;
  endfunction

  // temporal candidate of a CU at CTU-relative 16-pixel position
  function automatic logic temporal(int size16, int cx, int cy, output motion_t word,
                                    output logic flag0, output logic flag1);
    int bx;
    int by;
    int index;
    colocated_half_t h0;
    colocated_half_t h1;
    logic usable;
    word = '0;
    flag0 = 1'b0;
    flag1 = 1'b0;
    if (!cfg.tmvp_enable)
      return 1'b0;
    bx = cx + size16;
    by = cy + size16;
    usable = by <= 3 && (cur_x * 64 + bx * 16) < width && (cur_y * 64 + by * 16) < height;
    index = -1;
    if (usable) begin
      index = bx == 4 ? 15 + by : by * 4 + bx;
      if (!col_l0[index].pred && !col_l1[index].pred)
        index = -1;
    end
    if (index < 0) begin
      index = (cy + size16 / 2) * 4 + cx + size16 / 2;
      if (!col_l0[index].pred && !col_l1[index].pred)
        return 1'b0;
    end
    h0 = col_l0[index];
    h1 = col_l1[index];
    for (int lst = 0; lst < (cfg.slice_b ? 2 : 1); lst++) begin
      colocated_half_t source;
      int mvx;
      int mvy;
      int tb;
      logic out;
      if (!h0.pred)
        source = h1;
      else if (!h1.pred)
        source = h0;
      else if (cfg.no_backward)
        source = lst == 0 ? h0 : h1;
      else
        source = cfg.col_from_l0 ? h1 : h0;
      tb = lst == 0 ? int'($signed(cfg.poc_l0[7:0])) : int'($signed(cfg.poc_l1[7:0]));
      mvx = scale(sext(source.mvx, 14), int'($signed(source.poc_distance)), tb);
      mvy = scale(sext({2'b0, source.mvy}, 12), int'($signed(source.poc_distance)), tb);
      out = mvx < -8192 || mvx > 8191 || mvy < -2048 || mvy > 2047;
      if (lst == 0) begin
        word.mvx_l0 = 14'(mvx);
        word.mvy_l0 = 12'(mvy);
        word.pred_l0 = 1'b1;
        flag0 = out;
      end else begin
        word.mvx_l1 = 14'(mvx);
        word.mvy_l1 = 12'(mvy);
        word.pred_l1 = 1'b1;
        flag1 = out;
      end
    end
    return 1'b1;
  endfunction

  // expected list of a CU
  motion_t expected_word [5];
  logic    expected_flag [5];

  task automatic expect_list(int size, int cx, int cy);
    int x;
    int y;
    int s;
    int quad;
    motion_t a1, b1, b0, a0, b2;
    logic va1, vb1, vb0, va0, vb2;
    logic fa1, fb1, fb0, fa0, fb2;
    motion_t cand [5];
    logic cf0 [5];
    logic cf1 [5];
    int count;
    int originals;
    int l0 [12];
    int l1 [12];
    int num_ref;
    int zero;
    motion_t t;
    logic tf0;
    logic tf1;
    l0 = '{0, 1, 0, 2, 1, 2, 0, 3, 1, 3, 2, 3};
    l1 = '{1, 0, 2, 0, 2, 1, 3, 0, 3, 1, 3, 2};
    s = 16 << size;
    x = cur_x * 64 + cx * 16;
    y = cur_y * 64 + cy * 16;
    quad = size == 2 ? -1 : (size == 1 ? -2 : 2 * (cy >> 1) + (cx >> 1));
    va1 = neighbor(x - 1, y + s - 1, x, y, quad, a1);
    vb1 = neighbor(x + s - 1, y - 1, x, y, quad, b1);
    vb0 = neighbor(x + s, y - 1, x, y, quad, b0);
    va0 = neighbor(x - 1, y + s, x, y, quad, a0);
    vb2 = neighbor(x - 1, y - 1, x, y, quad, b2);
    fa1 = va1;
    fb1 = vb1 && !(va1 && a1 == b1);
    fb0 = vb0 && !(vb1 && b1 == b0);
    fa0 = va0 && !(va1 && a1 == a0);
    fb2 = vb2 && !(va1 && a1 == b2) && !(vb1 && b1 == b2) && !(fa1 && fb1 && fb0 && fa0);
    count = 0;
    for (int i = 0; i < 5; i++) begin
      cf0[i] = 1'b0;
      cf1[i] = 1'b0;
      cand[i] = '0;
    end
    if (fa1) begin cand[count] = a1; count++; end
    if (fb1) begin cand[count] = b1; count++; end
    if (fb0) begin cand[count] = b0; count++; end
    if (fa0) begin cand[count] = a0; count++; end
    if (fb2) begin cand[count] = b2; count++; end
    spatial_seen += count;
    if (temporal(1 << size, cx, cy, t, tf0, tf1)) begin
      cand[count] = t;
      cf0[count] = tf0;
      cf1[count] = tf1;
      count++;
      temporal_seen++;
    end
    originals = count;
    if (cfg.slice_b && originals > 1 && originals < 5) begin
      for (int k = 0; k < originals * (originals - 1) && count < 5; k++) begin
        motion_t first;
        motion_t second;
        logic same;
        first = cand[l0[k]];
        second = cand[l1[k]];
        if (first.pred_l0 && second.pred_l1) begin
          same = cfg.poc_l0[8 * first.ref_l0 +: 8] == cfg.poc_l1[8 * second.ref_l1 +: 8]
            && first.mvx_l0 == second.mvx_l1 && first.mvy_l0 == second.mvy_l1
            && !cf0[l0[k]] && !cf1[l1[k]];
          if (!same) begin
            cand[count] = '0;
            cand[count].mvx_l0 = first.mvx_l0;
            cand[count].mvy_l0 = first.mvy_l0;
            cand[count].ref_l0 = first.ref_l0;
            cand[count].pred_l0 = 1'b1;
            cand[count].mvx_l1 = second.mvx_l1;
            cand[count].mvy_l1 = second.mvy_l1;
            cand[count].ref_l1 = second.ref_l1;
            cand[count].pred_l1 = 1'b1;
            cf0[count] = cf0[l0[k]];
            cf1[count] = cf1[l1[k]];
            count++;
            combined_seen++;
          end
        end
      end
    end
    num_ref = cfg.num_ref_l0_minus1 + 1;
    if (cfg.slice_b && cfg.num_ref_l1_minus1 + 1 < num_ref)
      num_ref = cfg.num_ref_l1_minus1 + 1;
    zero = 0;
    while (count < 5) begin
      cand[count] = '0;
      cand[count].pred_l0 = 1'b1;
      cand[count].ref_l0 = 3'(zero < num_ref ? zero : 0);
      if (cfg.slice_b) begin
        cand[count].pred_l1 = 1'b1;
        cand[count].ref_l1 = 3'(zero < num_ref ? zero : 0);
      end
      count++;
      zero++;
    end
    for (int i = 0; i < 5; i++) begin
      expected_word[i] = cand[i];
      expected_flag[i] = cf0[i] || cf1[i];
    end
  endtask

  // Hand-made motion: a small pool of words so that pruning and combining both happen
  int unsigned lfsr = 32'h1234_5678;

  function automatic int unsigned next_random();
    lfsr = lfsr * 1664525 + 1013904223;
    return lfsr >> 8;
  endfunction

  function automatic motion_t pool_word(int index);
    motion_t m;
    m = '0;
    case (index % 6)
      0: begin m.pred_l0 = 1'b1; m.mvx_l0 = 14'd12; m.mvy_l0 = 12'd4; end
      1: begin m.pred_l0 = 1'b1; m.mvx_l0 = 14'h3ff8; m.mvy_l0 = 12'd3; m.ref_l0 = 3'd1; end
      2: begin m.pred_l1 = 1'b1; m.mvx_l1 = 14'd12; m.mvy_l1 = 12'd4; end
      3: begin
        m.pred_l0 = 1'b1; m.mvx_l0 = 14'd40; m.mvy_l0 = 12'hff0;
        m.pred_l1 = 1'b1; m.mvx_l1 = 14'd7; m.mvy_l1 = 12'd1; m.ref_l1 = 3'd1;
      end
      4: begin m.pred_l1 = 1'b1; m.mvx_l1 = 14'd40; m.mvy_l1 = 12'hff0; end
      default: m = '0;
    endcase
    if (!cfg.slice_b) begin
      m.pred_l1 = 1'b0;
      m.mvx_l1 = '0;
      m.mvy_l1 = '0;
      m.ref_l1 = '0;
      if (!m.pred_l0) begin
        m.pred_l0 = (index % 6) != 5;
        m.mvx_l0 = 14'(index);
      end
    end
    return m;
  endfunction

  task automatic make_ctu();
    for (int mb = 0; mb < 16; mb++) begin
      logic intra;
      intra = (next_random() % 7) == 0;
      for (int part = 0; part < 4; part++) begin
        motion_t m;
        m = intra ? '0 : pool_word(int'(next_random() % 6));
        for (int k = 0; k < 4; k++) begin
          int x4;
          int y4;
          x4 = (mb % 4) * 4 + (part % 2) * 2 + k % 2;
          y4 = (mb / 4) * 4 + (part / 2) * 2 + k / 2;
          incoming[y4 * 16 + x4] = m;
        end
      end
    end
    for (int i = 0; i < 19; i++) begin
      int r;
      r = int'(next_random() % 8);
      col_l0[i] = '0;
      col_l1[i] = '0;
      if (r != 0) begin
        col_l0[i].pred = (r % 3) != 1;
        col_l1[i].pred = (r % 3) != 0;
        col_l0[i].mvx = (r == 5) ? 14'd7000 : 14'(r * 9);
        col_l0[i].mvy = 12'(-r * 5);
        col_l0[i].poc_distance = (r == 5) ? 8'd1 : (r > 4) ? 8'hfe : 8'd3;
        col_l1[i].mvx = 14'(-r * 3);
        col_l1[i].mvy = (r == 4) ? 12'd2000 : 12'(r);
        col_l1[i].poc_distance = (r > 3) ? 8'd3 : 8'hff;
        if (!col_l0[i].pred) col_l0[i] = '0;
        if (!col_l1[i].pred) col_l1[i] = '0;
      end
    end
  endtask

  // Decisions of the test, one result and one event per CU
  task automatic check_list(int size);
    int cx;
    int cy;
    cx = int'(list_cu_x[size]);
    cy = int'(list_cu_y[size]);
    expect_list(size, cx, cy);
    lists_checked++;
    for (int i = 0; i < 5; i++) begin
      if (list_motion[size][i] !== expected_word[i] || list_flagged[size][i] !== expected_flag[i]) begin
        errors++;
        $display("MISMATCH ctu (%0d,%0d) size %0d cu (%0d,%0d) candidate %0d: got %h flag %b, expected %h flag %b",
                 cur_x, cur_y, size, cx, cy, i, list_motion[size][i], list_flagged[size][i],
                 expected_word[i], expected_flag[i]);
      end
      if (expected_flag[i])
        flagged_seen++;
    end
  endtask

  function automatic int chosen_index(int size);
    int pick;
    pick = int'(next_random() % 5);
    for (int i = 0; i < 5; i++) begin
      if (!list_flagged[size][(pick + i) % 5])
        return (pick + i) % 5;
    end
    return 0;
  endfunction

  // A candidate whose word differs from every incoming word of the CU, where the list has one,
  // so that a slot that took the incoming word instead of the decided one shows in the list
  function automatic int distinct_index(int size);
    int x0;
    int y0;
    int span;
    x0 = int'(list_cu_x[size]) * 4;
    y0 = int'(list_cu_y[size]) * 4;
    span = 4 << size;
    for (int i = 0; i < 5; i++) begin
      logic clash;
      clash = list_flagged[size][i];
      for (int y4 = y0; y4 < y0 + span && y4 < 16; y4++)
        for (int x4 = x0; x4 < x0 + span && x4 < 16; x4++)
          if (list_motion[size][i] == incoming[y4 * 16 + x4])
            clash = 1'b1;
      if (!clash)
        return i;
    end
    return chosen_index(size);
  endfunction

  // Timed decisions. In a timed picture every CU is decided at once, and a 16x16 CU's decision
  // waits for the cycle in which the next gather issues a read of its block, so that the decision
  // and the read meet. A 16x16 CU at the end of a quadrant closes the quadrant in that cycle.
  bit timed = 1'b0;
  int timed_same = 0;
  int timed_same_sharp = 0;
  int timed_close = 0;
  int timed_close_sharp = 0;

  task automatic wait_for_read(int cx, int cy, output logic seen, output int address);
    seen = 1'b0;
    address = 0;
    for (int n = 0; n < 64; n++) begin
      if (mot_rd_en && int'(mot_rd_addr[7:6]) == cy && int'(mot_rd_addr[3:2]) == cx) begin
        seen = 1'b1;
        address = int'(mot_rd_addr);
        return;
      end
      @(negedge clk);
    end
  endtask

  // one CTU: lists checked as they appear, each CU decided some cycles later
  int  pending_size [$];
  int  small_left [4];
  logic large_decided [4];
  logic large_skip [4];
  motion_t large_word [4];
  logic whole_decided;
  logic whole_skip;
  motion_t whole_word;

  always @(posedge clk) if ($test$plusargs("trace")) begin
    if (decided16 || final32 || list_new != 0 || res_valid)
      $display("%0t dec16 %b rel %b blk %0d fin32 %b q %0d rel %b list_new %b phase %b settled0 %b tready %b gather %b", $time,
        decided16, decided16_release, decided16_block, final32, final32_quad, final32_release, list_new,
        dut.phase, dut.settled, dut.temporal_ready, dut.gather_active);
  end

  // lists are checked in the cycle they appear
  always @(posedge clk) begin
    #0.1;
    for (int size = 0; size < 3; size++) begin
      if (list_new[size]) begin
        check_list(size);
        pending_size.push_back(size);
      end
    end
  end

  // list_valid is high from a list's build to its decision
  logic [2:0] valid_model = '0;
  int valid_cycles = 0;
  int valid_errors = 0;

  always @(posedge clk) begin
    logic [2:0] decided_now;
    logic       clear_now;
    decided_now = decided;
    clear_now = !rst_n || ctu_start;
    #0.1;
    for (int size = 0; size < 3; size++) begin
      if (clear_now) begin
        valid_model[size] = 1'b0;
      end else begin
        if (decided_now[size])
          valid_model[size] = 1'b0;
        if (list_new[size])
          valid_model[size] = 1'b1;
      end
      if (list_valid[size] !== valid_model[size]) begin
        if (valid_errors < 10)
          $display("MISMATCH list_valid[%0d] %b, expected %b at %0t", size, list_valid[size], valid_model[size], $time);
        valid_errors++;
      end
    end
    valid_cycles++;
  end

  task automatic result(int size, int index);
    @(negedge clk);
    res_valid = 1'b1;
    res_size = 2'(size);
    res_merge_idx = 3'(index);
    res_commit = 1'b1;
    @(negedge clk);
    res_valid = 1'b0;
  endtask

  task automatic run_ctu(int x, int y);
    int quad;
    int total_small;
    logic done;
    cur_x = x;
    cur_y = y;
    make_ctu();
    for (int b = 0; b < 16; b++) begin
      decided_skip[b] = 1'b0;
      decided_word[b] = '0;
    end
    for (int q = 0; q < 4; q++) begin
      quad_kept[q] = 1'b0;
      large_decided[q] = 1'b0;
    end
    whole_decided = 1'b0;
    @(negedge clk);
    ctu_start = 1'b1;
    ctu_x = 7'(x);
    ctu_y = 7'(y);
    @(negedge clk);
    ctu_start = 1'b0;
    @(negedge clk);
    for (int q = 0; q < 4; q++) begin
      small_left[q] = 0;
      for (int k = 0; k < 4; k++)
        small_left[q] += int'(exists16[4 * q + k]);
    end
    quad = 0;
    done = 1'b0;
    while (!done) begin
      @(negedge clk);
      if (pending_size.size() > 0) begin
        int size;
        int index;
        int cx;
        int cy;
        logic skip;
        logic read_seen;
        int read_address;
        size = pending_size.pop_front();
        if (!timed)
          repeat (50 + int'(next_random() % 40)) @(negedge clk);
        index = timed ? distinct_index(size) : chosen_index(size);
        skip = timed || (next_random() % 3) != 0;
        cx = int'(list_cu_x[size]);
        cy = int'(list_cu_y[size]);
        result(size, index);
        read_seen = 1'b0;
        if (timed && size == 0)
          wait_for_read(cx, cy, read_seen, read_address);
        decided = '0;
        decided[size] = 1'b1;
        if (size == 0) begin
          int block;
          int q;
          block = cy * 4 + cx;
          q = 2 * (cy >> 1) + (cx >> 1);
          decided16 = 1'b1;
          decided16_block = 4'(block);
          decided16_skip = skip;
          decided_skip[block] = skip;
          decided_word[block] = list_motion[0][index];
          small_left[q]--;
          decided16_release = small_left[q] > 0;
          // a read by the next CU of the quadrant
          if (read_seen && small_left[q] > 0) begin
            timed_same++;
            if (decided_word[block] != incoming[read_address])
              timed_same_sharp++;
          end
        end else if (size == 1) begin
          int q;
          q = 2 * (cy >> 1) + (cx >> 1);
          large_decided[q] = 1'b1;
          large_skip[q] = skip;
          large_word[q] = list_motion[1][index];
        end else begin
          whole_decided = 1'b1;
          whole_skip = skip;
          whole_word = list_motion[2][index];
        end
        // quadrants close in order, as soon as their CUs are decided
        while (quad < 4 && small_left[quad] == 0 && (large_decided[quad] || !exists32[quad])) begin
          logic kept;
          logic later;
          kept = exists32[quad] && large_skip[quad] && (timed || next_random() % 2 == 0);
          later = 1'b0;
          for (int z = 4 * quad + 4; z < 16; z++)
            later |= exists16[z];
          quad_kept[quad] = kept;
          quad_word[quad] = large_word[quad];
          final32 = 1'b1;
          final32_quad = 2'(quad);
          final32_kept = kept;
          final32_release = later && (small_left[quad] == 0) && (exists16[4 * quad +: 4] != 0);
          // a read by the first CU of a later quadrant, which waits for this close
          if (read_seen && kept) begin
            timed_close++;
            if (quad_word[quad] != incoming[read_address])
              timed_close_sharp++;
          end
          read_seen = 1'b0;
          @(negedge clk);
          final32 = 1'b0;
          decided = '0;
          decided16 = 1'b0;
          quad++;
        end
        @(negedge clk);
        decided = '0;
        decided16 = 1'b0;
        final32 = 1'b0;
        if (quad == 4 && (whole_decided || !exists64))
          done = 1'b1;
      end
    end

    // final motion of the CTU into the picture field
    final64 = 1'b1;
    final64_kept = exists64 && whole_skip && (next_random() % 2 == 0);
    for (int y4 = 0; y4 < 16; y4++) begin
      for (int x4 = 0; x4 < 16; x4++) begin
        if (x * 16 + x4 < 1024 && y * 16 + y4 < 64)
          field[x * 16 + x4][y * 16 + y4] = final64_kept ? whole_word : inside_word(x4, y4, -1, 1'b1);
      end
    end
    @(negedge clk);
    final64 = 1'b0;
    while (!context_done) @(negedge clk);
    repeat (3) @(negedge clk);
  endtask

  task automatic run_picture(int w, int h, logic slice_b);
    width = w;
    height = h;
    cfg.pic_width = 13'(w);
    cfg.pic_height = 13'(h);
    cfg.slice_b = slice_b;
    for (int y = 0; y < (h + 63) / 64; y++) begin
      for (int x = 0; x < (w + 63) / 64; x++) begin
        run_ctu(x, y);
      end
    end
  endtask

  initial begin
    cfg = '0;
    cfg.run = 1'b1;
    cfg.tmvp_enable = 1'b1;
    cfg.col_from_l0 = 1'b0;
    cfg.no_backward = 1'b0;
    cfg.num_ref_l0_minus1 = 3'd1;
    cfg.num_ref_l1_minus1 = 3'd2;
    cfg.poc_l0 = {8'd8, 8'd7, 8'd6, 8'd5, 8'd4, 8'd3, 8'd1, 8'd2};
    cfg.poc_l1 = {8'hf8, 8'hf9, 8'hfa, 8'hfb, 8'hfc, 8'hfd, 8'd1, 8'd6};
    ctu_start = 1'b0;
    ctu_x = '0;
    ctu_y = '0;
    res_valid = 1'b0;
    res_size = '0;
    res_merge_idx = '0;
    res_commit = 1'b0;
    decided = '0;
    decided16 = 1'b0;
    decided16_block = '0;
    decided16_skip = 1'b0;
    decided16_release = 1'b0;
    final32 = 1'b0;
    final32_quad = '0;
    final32_kept = 1'b0;
    final32_release = 1'b0;
    final64 = 1'b0;
    final64_kept = 1'b0;
    repeat (4) @(negedge clk);
    rst_n = 1'b1;
    repeat (2) @(negedge clk);

    // three CTUs wide with a partial column and a partial row
    run_picture(176, 80, 1'b1);
    // one and two CTUs wide, where a new row reads the row just written
    run_picture(64, 128, 1'b1);
    run_picture(128, 128, 1'b1);
    // wide enough to use every address bit of the above-row macros
    run_picture(4096, 128, 1'b1);
    // a P slice with the other collocated list
    cfg.col_from_l0 = 1'b1;
    run_picture(96, 64, 1'b0);
    // Decisions that meet the reads of their blocks. The next list then comes later than the
    // turnaround bound allows, which the engine never does, so that assertion is off here.
    cfg.col_from_l0 = 1'b0;
    timed = 1'b1;
    $assertoff(0, dut.turnaround_within_7);
    run_picture(128, 128, 1'b1);
    $asserton(0, dut.turnaround_within_7);

    $display("lists %0d, spatial %0d, temporal %0d, combined %0d, flagged %0d, errors %0d",
             lists_checked, spatial_seen, temporal_seen, combined_seen, flagged_seen, errors);
    $display("list_valid checked in %0d cycles, %0d wrong", valid_cycles, valid_errors);
    $display("decisions in the cycle of a read of their block: %0d in the quadrant (%0d with a word unlike the incoming one), %0d kept quadrant closes (%0d)",
             timed_same, timed_same_sharp, timed_close, timed_close_sharp);
    if (errors == 0 && valid_errors == 0 && lists_checked > 0 && flagged_seen > 0 && combined_seen > 0
        && timed_same_sharp > 0 && timed_close_sharp > 0)
      $display("PASS");
    else
      $display("FAIL");
    $finish;
  end

  initial begin
    #2000000;
    $display("FAIL: timeout");
    $finish;
  end

endmodule
