// Unit test of mce_ingest: three CTUs in, both read ports checked, collocated reads against writes
module ingest_tb;

  import mce_pkg::*;

  logic clk = 1'b0;
  logic reset_n = 1'b0;

  always #0.347 clk = ~clk;

  config_t          cfg = '0;
  logic             mot_valid = 1'b0;
  logic             mot_ready;
  logic [127:0]     mot_data = '0;
  logic             ctu_valid;
  logic [6:0]       ctu_x;
  logic [6:0]       ctu_y;
  logic [15:0][19:0] residual;
  logic             ctu_release = 1'b0;
  logic             mot_rd_en = 1'b0;
  logic [7:0]       mot_rd_addr = '0;
  motion_t          mot_rd_data;
  logic             col_rd_en = 1'b0;
  logic [4:0]       col_rd_addr = '0;
  colocated_half_t  col_rd_l0;
  colocated_half_t  col_rd_l1;

  mce_ingest dut (
    .clk           (clk),
    .reset_n       (reset_n),
    .port_reset_n  (reset_n),
    .cfg           (cfg),
    .mot_valid     (mot_valid),
    .mot_ready     (mot_ready),
    .mot_data      (mot_data),
    .ctu_valid     (ctu_valid),
    .ctu_held      (),
    .ctu_x         (ctu_x),
    .ctu_y         (ctu_y),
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

  int errors = 0;

  task automatic fail(input string what);
    if (errors < 20)
      $display("FAIL %s", what);
    errors++;
  endtask

  // CTU contents
  typedef struct {
    logic [6:0]   x;
    logic [6:0]   y;
    logic         intra [16];
    logic [19:0]  cost [16];
    logic [123:0] pair [16][8];
    logic [69:0]  colocated [19];
  } ctu_t;

  ctu_t ctus [3];

  function automatic logic [127:0] random_word();
    return {$urandom, $urandom, $urandom, $urandom};
  endfunction

  task automatic make_ctu(input int n);
    ctus[n].x = 7'($urandom);
    ctus[n].y = 7'($urandom);
    for (int m = 0; m < 16; m++) begin
      ctus[n].intra[m] = ($urandom % 4) == 0;
      ctus[n].cost[m]  = 20'($urandom);
      for (int p = 0; p < 8; p++)
        ctus[n].pair[m][p] = 124'(random_word());
    end
    for (int c = 0; c < 19; c++)
      ctus[n].colocated[c] = 70'(random_word());
  endtask

  function automatic logic [127:0] stream_word(input int n, input int k);
    logic [127:0] word;
    word = random_word();
    if (k == 0) begin
      word[6:0]    = ctus[n].x;
      word[7]      = 1'b0;
      word[14:8]   = ctus[n].y;
      word[127:126] = 2'd0;
    end else if (k < 145) begin
      int m;
      int slot;
      m    = (k - 1) / 9;
      slot = (k - 1) % 9;
      if (slot == 0) begin
        word[0]       = ctus[n].intra[m];
        word[20:1]    = ctus[n].cost[m];
        word[127:126] = 2'd1;
      end else begin
        word[123:0]   = ctus[n].pair[m][slot-1];
        word[127:126] = 2'd2;
      end
    end else begin
      word[69:0]    = ctus[n].colocated[k-145];
      word[127:126] = 2'd3;
    end
    return word;
  endfunction

  // expected converted word at a 4x4 position
  function automatic motion_t expected_motion(input int n, input int address, input config_t c);
    int x4;
    int y4;
    int m;
    int top_left;
    logic [61:0] raw;
    motion_t word;
    x4 = address % 16;
    y4 = address / 16;
    m = (y4 / 4) * 4 + x4 / 4;
    top_left = ((y4 % 4) / 2) * 8 + ((x4 % 4) / 2) * 2;
    raw = ctus[n].pair[m][top_left / 2][61:0];
    word = '0;
    if (!ctus[n].intra[m]) begin
      if (raw[30]) begin
        word.mvx_l0  = raw[13:0];
        word.mvy_l0  = raw[25:14];
        word.ref_l0  = c.map_l0[3*raw[29:26] +: 3];
        word.pred_l0 = 1'b1;
      end
      if (raw[61] && c.slice_b) begin
        word.mvx_l1  = raw[44:31];
        word.mvy_l1  = raw[56:45];
        word.ref_l1  = c.map_l1[3*raw[60:57] +: 3];
        word.pred_l1 = 1'b1;
      end
    end
    return word;
  endfunction

  // stream driver, with random gaps
  int accepted = 0;

  task automatic send_ctu(input int n);
    for (int k = 0; k < MOTION_WORDS_PER_CTU; k++) begin
      while (($urandom % 5) == 0) begin
        @(posedge clk);
        #0.05;
      end
      mot_valid = 1'b1;
      mot_data  = stream_word(n, k);
      do begin
        @(posedge clk);
      end while (!mot_ready);
      accepted++;
      #0.05;
      mot_valid = 1'b0;
      mot_data  = random_word();
    end
  endtask

  // reads of the oldest CTU, checked two cycles later
  int pending_motion [$];
  int pending_colocated [$];
  int reads_checked = 0;
  int oldest = 0;

  task automatic issue_reads(input int cycles, input int motion_percent, input int colocated_percent);
    for (int i = 0; i < cycles; i++) begin
      mot_rd_en   = ($urandom % 100) < motion_percent;
      mot_rd_addr = 8'($urandom);
      col_rd_en   = ($urandom % 100) < colocated_percent;
      col_rd_addr = 5'($urandom % 19);
      @(posedge clk);
      pending_motion.push_back(mot_rd_en ? int'(mot_rd_addr) : -1);
      pending_colocated.push_back(col_rd_en ? int'(col_rd_addr) : -1);
      #0.05;
      mot_rd_en = 1'b0;
      col_rd_en = 1'b0;
    end
  endtask

  task automatic read_all();
    for (int a = 0; a < 256; a++) begin
      mot_rd_en   = 1'b1;
      mot_rd_addr = 8'(a);
      col_rd_en   = a < 19;
      col_rd_addr = 5'(a);
      @(posedge clk);
      pending_motion.push_back(a);
      pending_colocated.push_back(a < 19 ? a : -1);
      #0.05;
    end
    mot_rd_en = 1'b0;
    col_rd_en = 1'b0;
    repeat (3) @(posedge clk);
    #0.05;
  endtask

  // checker: a request taken at one edge is answered after the next
  int motion_stage = -1;
  int colocated_stage = -1;

  always @(posedge clk) begin
    int motion_now;
    int colocated_now;
    #0.1;
    motion_now      = motion_stage;
    colocated_now   = colocated_stage;
    motion_stage    = pending_motion.size() > 0 ? pending_motion.pop_front() : -1;
    colocated_stage = pending_colocated.size() > 0 ? pending_colocated.pop_front() : -1;
    if (motion_now >= 0) begin
      reads_checked++;
      if (mot_rd_data !== expected_motion(oldest, motion_now, cfg))
        fail($sformatf("CTU %0d motion at %0d: %h, expected %h", oldest, motion_now, mot_rd_data,
                       expected_motion(oldest, motion_now, cfg)));
    end
    if (colocated_now >= 0) begin
      logic [69:0] word;
      reads_checked++;
      word = ctus[oldest].colocated[colocated_now];
      if (col_rd_l0 !== word[34:0] || col_rd_l1 !== word[69:35])
        fail($sformatf("CTU %0d collocated %0d differs", oldest, colocated_now));
    end
  end

  task automatic check_oldest(input int n);
    if (!ctu_valid)
      fail($sformatf("CTU %0d not valid", n));
    if (ctu_x !== ctus[n].x || ctu_y !== ctus[n].y)
      fail($sformatf("CTU %0d position %0d,%0d", n, ctu_x, ctu_y));
    for (int m = 0; m < 16; m++)
      if (residual[m] !== ctus[n].cost[m])
        fail($sformatf("CTU %0d residual %0d", n, m));
  endtask

  task automatic wait_valid(input string what);
    int cycles;
    cycles = 0;
    while (!ctu_valid && cycles < 2000) begin
      @(posedge clk);
      #0.05;
      cycles++;
    end
    if (!ctu_valid)
      fail($sformatf("%s never became valid", what));
  endtask

  task automatic release_oldest();
    ctu_release = 1'b1;
    @(posedge clk);
    #0.05;
    ctu_release = 1'b0;
    oldest++;
  endtask

  initial begin
    for (int n = 0; n < 3; n++)
      make_ctu(n);
    cfg.slice_b = 1'b1;
    for (int i = 0; i < 16; i++) begin
      cfg.map_l0[3*i +: 3] = 3'($urandom);
      cfg.map_l1[3*i +: 3] = 3'($urandom);
    end

    // reset, with ready low throughout
    repeat (5) @(posedge clk);
    #0.05;
    if (mot_ready)
      fail("mot_ready high in reset");
    reset_n = 1'b1;

    // first CTU
    send_ctu(0);
    wait_valid("CTU 0");
    check_oldest(0);
    read_all();

    // second CTU under random reads of the first, collocated reads colliding with its writes
    fork
      send_ctu(1);
      issue_reads(700, 30, 60);
    join
    repeat (4) @(posedge clk);
    #0.05;
    check_oldest(0);

    // the third CTU waits while both halves are full
    fork
      send_ctu(2);
      begin
        int taken_before;
        taken_before = accepted;
        repeat (60) @(posedge clk);
        #0.05;
        if (accepted != taken_before)
          fail($sformatf("%0d words of a third CTU taken with both halves full", accepted - taken_before));
        release_oldest();
        wait_valid("CTU 1");
        check_oldest(1);
        read_all();
        // P slice: motion list 1 cleared on read, collocated list 1 kept
        cfg.slice_b = 1'b0;
        read_all();
        issue_reads(300, 40, 40);
        cfg.slice_b = 1'b1;
      end
    join
    repeat (4) @(posedge clk);
    #0.05;
    release_oldest();
    wait_valid("CTU 2");
    check_oldest(2);
    read_all();

    // ready drops as a core reset is asserted
    mot_valid = 1'b1;
    repeat (3) @(posedge clk);
    #0.05;
    reset_n = 1'b0;
    #0.01;
    if (mot_ready)
      fail("mot_ready high after the reset was asserted");
    mot_valid = 1'b0;
    @(posedge clk);
    #0.05;
    if (ctu_valid)
      fail("ctu_valid high in reset");

    if (reads_checked < 1500)
      fail($sformatf("only %0d reads checked", reads_checked));
    if (errors == 0)
      $display("PASS ingest_tb, %0d reads checked", reads_checked);
    else
      $display("FAIL ingest_tb with %0d errors", errors);
    $finish;
  end

  initial begin
    #100000;
    $display("FAIL ingest_tb watchdog");
    $finish;
  end

endmodule
