// Crossing test of mce_ahb around resets of the minimum length, with the synchronizer model of
// sync_model.sv, which resolves a change near the edge either way. hclk runs near a third of
// core_clk with a small period variation, and the core's STATUS input changes every core_clk cycle.
// At random points the AHB side is reset for the minimum 3 hclk cycles, the core for its minimum of
// 16 core_clk and 5 hclk cycles, and registers are written so that snapshots are in flight.
//
// Checks, each a FAIL line:
// * status_hold_q never changes within one core_clk period before an hclk edge that copies it into
//   status_q;
// * the holding register and second_q never change within one core_clk period before a core_clk
//   edge at which the core takes a transfer (a request arrives) or a snapshot (cfg_take);
// * after each AHB reset, status_q takes a buffer written after ahb_hresetn rose within four hclk
//   and three core_clk periods of the rise, at the segment's longest periods, plus the model's
//   window twice (interface, section Where requests meet, row "AHB reset alone");
// * after each core reset a snapshot arrives again (cfg_valid), and each synchronizer met at least
//   one change within its window, so that the model was in play on every crossing.
//
// Plusargs: +seed=N, +segments=N (hclk settings, 40 unless given), +events=N (resets and writes in
// each, 1000), +window_ps=N (the model's window, 30), +th_low=N and +th_high=N (the range of hclk
// periods in ps from which each segment draws its own, 2040 to 2120).
module crossing_tb;

  import mce_pkg::*;

  localparam longint TC      = 694;   // core_clk period, ps
  localparam longint TC_JIT  = 3;     // core_clk half-period variation, ps
  localparam longint TH_JIT  = 10;    // hclk period variation within a segment, ps

  longint th_low;                     // hclk period range of the segments, ps
  longint th_high;
  int     seed;
  int     segments;
  int     events;
  longint window_ps;

  initial begin
    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    if (!$value$plusargs("segments=%d", segments))
      segments = 40;
    if (!$value$plusargs("events=%d", events))
      events = 1000;
    if (!$value$plusargs("th_low=%d", th_low))
      th_low = 2040;
    if (!$value$plusargs("th_high=%d", th_high))
      th_high = 2120;
    if (!$value$plusargs("window_ps=%d", window_ps))
      window_ps = 30;
    void'($urandom(seed));
  end

  // clocks
  logic   core_clk = 1'b0;
  logic   hclk = 1'b0;
  longint th_base = 2082;
  longint th_now = 2082;

  initial begin
    #(333);
    forever begin
      #(TC / 2 + $urandom_range(0, 2 * TC_JIT) - TC_JIT) core_clk = 1'b1;
      #(TC - TC / 2 + $urandom_range(0, 2 * TC_JIT) - TC_JIT) core_clk = 1'b0;
    end
  end

  initial begin
    #(1000);
    forever begin
      th_now = th_base + $urandom_range(0, 2 * TH_JIT) - TH_JIT;
      #(th_now / 2) hclk = 1'b1;
      #(th_now - th_now / 2) hclk = 1'b0;
    end
  end

  // resets: the core reset through the block's own synchronizer, as in mce_top
  logic core_rst_n = 1'b0;
  logic ahb_hresetn = 1'b0;
  logic core_reset_n;

  mce_reset_sync #(.ASYNC_ASSERT(1'b0)) u_core_reset (
    .clk         (core_clk),
    .reset_n_in  (core_rst_n),
    .scan_mode   (1'b0),
    .reset_n_out (core_reset_n)
  );

  // AHB master
  logic        hsel = 1'b0;
  logic [11:0] haddr = '0;
  logic [1:0]  htrans = 2'b00;
  logic        hwrite = 1'b0;
  logic [31:0] hwdata = '0;
  logic        hreadyout;
  logic [31:0] hrdata;
  logic        hresp;

  // core side: STATUS changes every cycle, and a pending snapshot is taken after a random wait
  config_t     cfg;
  logic        cfg_valid;
  logic        cfg_pending;
  logic        cfg_take = 1'b0;
  status_t     status;
  logic [16:0] status_count = '0;

  assign status = status_t'(status_count);

  always @(posedge core_clk)
    status_count <= status_count + 17'd1;

  int take_wait = 0;

  always @(posedge core_clk) begin
    if (cfg_take)
      cfg_take <= 1'b0;
    else if (cfg_pending) begin
      if (take_wait == 0) begin
        cfg_take  <= 1'b1;
        take_wait <= $urandom_range(0, 30);
      end else begin
        take_wait <= take_wait - 1;
      end
    end
  end

  mce_ahb dut (
    .hclk          (hclk),
    .ahb_hresetn   (ahb_hresetn),
    .ahb_hsel      (hsel),
    .ahb_haddr     (haddr),
    .ahb_htrans    (htrans),
    .ahb_hwrite    (hwrite),
    .ahb_hsize     (3'b010),
    .ahb_hwdata    (hwdata),
    .ahb_hready    (hreadyout),
    .ahb_hreadyout (hreadyout),
    .ahb_hrdata    (hrdata),
    .ahb_hresp     (hresp),
    .core_clk      (core_clk),
    .core_reset_n  (core_reset_n),
    .cfg           (cfg),
    .cfg_valid     (cfg_valid),
    .cfg_pending   (cfg_pending),
    .cfg_take      (cfg_take),
    .status        (status)
  );

  // Each kind of failure prints its first five.
  int errors = 0;
  int printed [string];

  task automatic fail(input string kind, input string what);
    errors++;
    if (!printed.exists(kind))
      printed[kind] = 0;
    if (printed[kind] < 5) begin
      printed[kind]++;
      $display("FAIL %s: %s", kind, what);
    end
  endtask

  // -----------------------------------------------------------------------------------------------
  // status: changes of status_hold_q (at core_clk edges) against copies into status_q (hclk edges)
  // -----------------------------------------------------------------------------------------------
  longint  core_edge = 0;
  longint  hold_changed = -1000000;   // core_clk edge of the last change seen
  status_t hold_seen;
  longint  copies [$];
  int      status_copies = 0;
  int      close_status = 0;

  // the buffer copied, and when it was written, for the figure after an AHB reset
  longint  released = -1;
  bit      waiting = 1'b0;
  longint  worst_first = 0;
  longint  first_bound = 0;

  always @(posedge core_clk)
    core_edge = $time;

  // A change made at a core_clk edge shows at the next falling edge.
  always @(negedge core_clk) begin
    if (dut.status_hold_q !== hold_seen) begin
      hold_changed = core_edge;
      hold_seen    = dut.status_hold_q;
      foreach (copies[i]) begin
        if (copies[i] >= core_edge && copies[i] - core_edge < TC) begin
          close_status++;
          fail("status", $sformatf("status_hold_q changed at %0d ps, %0d ps before the copy at %0d ps",
                         core_edge, copies[i] - core_edge, copies[i]));
        end
      end
    end
    while (copies.size() > 0 && copies[0] < $time - TC)
      void'(copies.pop_front());
  end

  always @(posedge hclk) begin
    if (dut.status_arrived && !dut.core_in_reset) begin
      status_copies++;
      copies.push_back($time);
      if ($time - hold_changed < TC) begin
        close_status++;
        fail("status", $sformatf("status_hold_q changed at %0d ps, %0d ps before the copy at %0d ps",
                       hold_changed, $time - hold_changed, $time));
      end
      if (waiting && hold_changed >= released) begin
        waiting = 1'b0;
        if ($time - released > worst_first)
          worst_first = $time - released;
        if ($time - released > first_bound)
          fail("first buffer", $sformatf("first buffer after the AHB reset released at %0d ps copied %0d ps later, over %0d",
                         released, $time - released, first_bound));
      end
    end
  end

  // -----------------------------------------------------------------------------------------------
  // configuration: changes of the holding register and second_q (hclk edges) against the core's
  // takes (core_clk edges)
  // -----------------------------------------------------------------------------------------------
  typedef logic [$bits(dut.config_hold_q):0] sent_t;

  longint hclk_edge = 0;
  longint sent_changed = -1000000;
  sent_t  sent_seen;
  longint takes [$];
  int     config_takes = 0;
  int     close_config = 0;

  always @(posedge hclk)
    hclk_edge = $time;

  always @(negedge hclk) begin
    if ({dut.second_q, dut.config_hold_q} !== sent_seen) begin
      sent_changed = hclk_edge;
      sent_seen    = {dut.second_q, dut.config_hold_q};
      foreach (takes[i]) begin
        if (takes[i] >= hclk_edge && takes[i] - hclk_edge < TC) begin
          close_config++;
          fail("configuration", $sformatf("holding register changed at %0d ps, %0d ps before the core took it at %0d ps",
                         hclk_edge, takes[i] - hclk_edge, takes[i]));
        end
      end
    end
    while (takes.size() > 0 && takes[0] < $time - TC)
      void'(takes.pop_front());
  end

  always @(posedge core_clk) begin
    if (dut.arrived || dut.take) begin
      config_takes++;
      takes.push_back($time);
      if ($time - sent_changed < TC) begin
        close_config++;
        fail("configuration", $sformatf("holding register changed at %0d ps, %0d ps before the core took it at %0d ps",
                       sent_changed, $time - sent_changed, $time));
      end
    end
  end

  // -----------------------------------------------------------------------------------------------
  // stimulus
  // -----------------------------------------------------------------------------------------------
  localparam logic [11:0] OFFSETS [8] = '{12'h000, 12'h004, 12'h008, 12'h00C, 12'h010, 12'h020,
                                          12'h030, 12'h03C};

  // one write, address phase then data phase; the slave never waits on a valid write
  task automatic write_register(input logic [11:0] address, input logic [31:0] data);
    @(posedge hclk);
    #(50);
    hsel   = 1'b1;
    htrans = 2'b10;
    hwrite = 1'b1;
    haddr  = address;
    @(posedge hclk);
    #(50);
    hsel   = 1'b0;
    htrans = 2'b00;
    hwrite = 1'b0;
    hwdata = data;
    @(posedge hclk);
    #(50);
  endtask

  // ahb_hresetn low for exactly three hclk edges, released after an edge, as the fabric does
  task automatic ahb_reset();
    @(posedge hclk);
    #(50);
    ahb_hresetn = 1'b0;
    repeat (3) @(posedge hclk);
    #(50);
    ahb_hresetn = 1'b1;
    released    = $time;
    waiting     = 1'b1;
    first_bound = 4 * (th_base + TH_JIT) + 3 * (TC + 2 * TC_JIT) + 2 * window_ps;
  endtask

  // core_rst_n low for 16 core_clk and 5 hclk periods, whichever is longer, at any phase
  int core_resets = 0;

  task automatic core_reset();
    longint length;
    longint th_max;
    th_max = th_base + TH_JIT;
    length = (16 * (TC + 2 * TC_JIT) > 5 * th_max) ? 16 * (TC + 2 * TC_JIT) : 5 * th_max;
    #($urandom_range(0, 2200));
    core_rst_n = 1'b0;
    #(length);
    core_rst_n = 1'b1;
    core_resets++;
  endtask

  task automatic await_config(input string when);
    int cycles;
    cycles = 0;
    while (!cfg_valid && cycles < 400) begin
      @(posedge hclk);
      cycles++;
    end
    if (!cfg_valid)
      fail("snapshot", $sformatf("%s: no snapshot in 400 hclk cycles", when));
  endtask

  int ahb_resets = 0;
  int missed_first = 0;

  initial begin
    int choice;
    repeat (20) @(posedge hclk);
    #(50);
    ahb_hresetn = 1'b1;
    core_rst_n  = 1'b1;
    await_config("start");
    for (int segment = 0; segment < segments; segment++) begin
      th_base = $urandom_range(th_low, th_high);
      repeat (20) @(posedge hclk);
      for (int n = 0; n < events; n++) begin
        repeat ($urandom_range(2, 40)) @(posedge hclk);
        choice = $urandom_range(0, 99);
        if (choice < 55) begin
          ahb_reset();
          ahb_resets++;
          repeat (30) @(posedge hclk);
          if (waiting) begin
            missed_first++;
            fail("first buffer", $sformatf("no buffer copied in 30 hclk cycles after the AHB reset released at %0d ps",
                           released));
            waiting = 1'b0;
          end
        end else if (choice < 80) begin
          if ($urandom_range(0, 1))
            write_register(OFFSETS[$urandom_range(0, 7)], $urandom());
          core_reset();
          await_config("after a core reset");
        end else begin
          repeat ($urandom_range(1, 3))
            write_register(OFFSETS[$urandom_range(0, 7)], $urandom());
        end
      end
    end
    repeat (100) @(posedge hclk);

    $display("crossing: %0d segments, %0d AHB resets, %0d core resets, %0d status copies, %0d takes",
             segments, ahb_resets, core_resets, status_copies, config_takes);
    $display("crossing: first buffer after an AHB reset copied at most %0d ps after the release",
             worst_first);
    $display("crossing: changes within one core_clk period of a copy: %0d status, %0d configuration",
             close_status, close_config);
    $display("crossing: near-edge samples resolved at random: %0d %0d %0d %0d %0d %0d",
             dut.u_status_request_to_hclk.resolved, dut.u_status_ack_to_core.resolved,
             dut.u_request_to_core.resolved, dut.u_ack_to_hclk.resolved,
             dut.u_ahb_reset_to_core.resolved, dut.u_core_reset_to_hclk.resolved);
    if (dut.u_status_request_to_hclk.resolved == 0 || dut.u_status_ack_to_core.resolved == 0 ||
        dut.u_request_to_core.resolved == 0 || dut.u_ack_to_hclk.resolved == 0 ||
        dut.u_ahb_reset_to_core.resolved == 0 || dut.u_core_reset_to_hclk.resolved == 0)
      fail("model", "a synchronizer met no change within its window");
    if (status_copies == 0 || config_takes == 0 || core_resets == 0 || ahb_resets == 0)
      fail("model", "a crossing or a reset was never exercised");
    if (errors == 0)
      $display("PASS crossing_tb");
    else
      $display("FAIL crossing_tb: %0d errors", errors);
    $finish;
  end

endmodule
