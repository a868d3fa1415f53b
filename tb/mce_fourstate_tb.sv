// Four-state reset check: the engine starts from unknown state, and once each reset has had its
// minimum length no control output may be X or Z.
`timescale 1ns/1ps

module mce_fourstate_tb;

  localparam real CORE_PERIOD = 0.694;
  localparam real HCLK_PERIOD = 2.0;
  localparam real RELEASE_HOLD = 0.05;
  localparam int CORE_RESET_CYCLES = 16;
  localparam int CORE_RESET_HCLK_CYCLES = 5;
  localparam int AHB_RESET_CYCLES = 3;
  localparam int QUIET_CYCLES = 2;
  localparam int MOTION_WORDS = 164;
  localparam int SOURCE_WORDS = 256;
  localparam logic [11:0] STATUS = 12'h100;

  int traffic_cycles = 1500;
  int seed = 1;

  // clocks
  logic core_clk = 1'b0;
  logic hclk = 1'b0;
  logic [63:0] core_cycle = '0;

  initial
    forever #(CORE_PERIOD / 2.0) core_clk = ~core_clk;

  // hclk phase from the seed
  initial begin
    int value;
    if (!$value$plusargs("seed=%d", value))
      value = 1;
    #(real'((value * 7919 + 331) % 1000) / 1000.0 * HCLK_PERIOD);
    forever #(HCLK_PERIOD / 2.0) hclk = ~hclk;
  end

  always @(posedge core_clk)
    core_cycle <= core_cycle + 1;

  // Both resets are low from time 0, so every input is known from the start
  logic core_rst_n = 1'b0;
  logic ahb_hresetn = 1'b0;
  logic core_release = 1'b0;
  real ahb_release_ns = 0.0;

  always @(posedge ahb_hresetn)
    ahb_release_ns = $realtime;

  logic         ref0_req_valid;
  logic         ref0_req_ready;
  logic [13:0]  ref0_req_x;
  logic [13:0]  ref0_req_y;
  logic [2:0]   ref0_req_ref;
  logic         ref0_rsp_valid;
  logic         ref0_rsp_ready;
  logic [255:0] ref0_rsp_data;
  logic         ref1_req_valid;
  logic         ref1_req_ready;
  logic [13:0]  ref1_req_x;
  logic [13:0]  ref1_req_y;
  logic [2:0]   ref1_req_ref;
  logic         ref1_rsp_valid;
  logic         ref1_rsp_ready;
  logic [255:0] ref1_rsp_data;
  logic         src_valid;
  logic         src_ready;
  logic [127:0] src_data;
  logic         mot_valid;
  logic         mot_ready;
  logic [127:0] mot_data;
  logic         dec_valid;
  logic         dec_ready = 1'b1;
  logic [127:0] dec_data;
  logic         ahb_hsel;
  logic [11:0]  ahb_haddr;
  logic [1:0]   ahb_htrans;
  logic         ahb_hwrite;
  logic [2:0]   ahb_hsize;
  logic [31:0]  ahb_hwdata;
  logic         ahb_hready;
  logic         ahb_hreadyout;
  logic [31:0]  ahb_hrdata;
  logic         ahb_hresp;
  logic         recon_in_valid = 1'b0;
  logic [511:0] recon_in_data = '0;
  logic         recon_out_valid;
  logic [511:0] recon_out_data;
  logic [39:0]  scan_out;

  mce_top dut (
    .core_clk        (core_clk),
    .hclk            (hclk),
    .core_rst_n      (core_rst_n),
    .scan_mode       (1'b0),
    .scan_en         (1'b0),
    .scan_in         (40'd0),
    .scan_out        (scan_out),
    .ref0_req_valid  (ref0_req_valid),
    .ref0_req_ready  (ref0_req_ready),
    .ref0_req_x      (ref0_req_x),
    .ref0_req_y      (ref0_req_y),
    .ref0_req_ref    (ref0_req_ref),
    .ref0_rsp_valid  (ref0_rsp_valid),
    .ref0_rsp_ready  (ref0_rsp_ready),
    .ref0_rsp_data   (ref0_rsp_data),
    .ref1_req_valid  (ref1_req_valid),
    .ref1_req_ready  (ref1_req_ready),
    .ref1_req_x      (ref1_req_x),
    .ref1_req_y      (ref1_req_y),
    .ref1_req_ref    (ref1_req_ref),
    .ref1_rsp_valid  (ref1_rsp_valid),
    .ref1_rsp_ready  (ref1_rsp_ready),
    .ref1_rsp_data   (ref1_rsp_data),
    .src_valid       (src_valid),
    .src_ready       (src_ready),
    .src_data        (src_data),
    .mot_valid       (mot_valid),
    .mot_ready       (mot_ready),
    .mot_data        (mot_data),
    .dec_valid       (dec_valid),
    .dec_ready       (dec_ready),
    .dec_data        (dec_data),
    .ahb_hresetn     (ahb_hresetn),
    .ahb_hsel        (ahb_hsel),
    .ahb_haddr       (ahb_haddr),
    .ahb_htrans      (ahb_htrans),
    .ahb_hwrite      (ahb_hwrite),
    .ahb_hsize       (ahb_hsize),
    .ahb_hwdata      (ahb_hwdata),
    .ahb_hready      (ahb_hready),
    .ahb_hreadyout   (ahb_hreadyout),
    .ahb_hrdata      (ahb_hrdata),
    .ahb_hresp       (ahb_hresp),
    .recon_in_valid  (recon_in_valid),
    .recon_in_data   (recon_in_data),
    .recon_out_valid (recon_out_valid),
    .recon_out_data  (recon_out_data)
  );

  // neighbors, the same models as the main bench
  mce_tb_source u_mot (
    .clk          (core_clk),
    .rst_n        (core_rst_n),
    .release_next (core_release),
    .cycle        (core_cycle),
    .valid        (mot_valid),
    .ready        (mot_ready),
    .data         (mot_data)
  );

  mce_tb_source u_src (
    .clk          (core_clk),
    .rst_n        (core_rst_n),
    .release_next (core_release),
    .cycle        (core_cycle),
    .valid        (src_valid),
    .ready        (src_ready),
    .data         (src_data)
  );

  mce_tb_ref_cache u_ref0 (
    .clk          (core_clk),
    .rst_n        (core_rst_n),
    .release_next (core_release),
    .cycle        (core_cycle),
    .channel      (1'b0),
    .req_valid    (ref0_req_valid),
    .req_ready    (ref0_req_ready),
    .req_x        (ref0_req_x),
    .req_y        (ref0_req_y),
    .req_ref      (ref0_req_ref),
    .rsp_valid    (ref0_rsp_valid),
    .rsp_ready    (ref0_rsp_ready),
    .rsp_data     (ref0_rsp_data)
  );

  mce_tb_ref_cache u_ref1 (
    .clk          (core_clk),
    .rst_n        (core_rst_n),
    .release_next (core_release),
    .cycle        (core_cycle),
    .channel      (1'b1),
    .req_valid    (ref1_req_valid),
    .req_ready    (ref1_req_ready),
    .req_x        (ref1_req_x),
    .req_y        (ref1_req_y),
    .req_ref      (ref1_req_ref),
    .rsp_valid    (ref1_rsp_valid),
    .rsp_ready    (ref1_rsp_ready),
    .rsp_data     (ref1_rsp_data)
  );

  mce_tb_ahb u_ahb (
    .hclk         (hclk),
    .hresetn      (ahb_hresetn),
    .hsel         (ahb_hsel),
    .haddr        (ahb_haddr),
    .htrans       (ahb_htrans),
    .hwrite       (ahb_hwrite),
    .hsize        (ahb_hsize),
    .hwdata       (ahb_hwdata),
    .hready       (ahb_hready),
    .hreadyout    (ahb_hreadyout),
    .hrdata       (ahb_hrdata),
    .hresp        (ahb_hresp)
  );

  // verdict
  int unknowns = 0;
  int samples = 0;
  bit done = 1'b0;

  function automatic void unknown(input string what, input string clock_name, input logic [63:0] value);
    unknowns++;
    if (unknowns <= 20)
      $display("UNKNOWN %s = %b at %0.3f ns (%s)", what, value[0], $realtime, clock_name);
  endfunction

  // Ready outputs fall with the reset pin, valid outputs after two edges in reset, and the
  // pass-through two edges after recon_in_valid is driven. From then on they are sampled between
  // edges.
  int core_edges = 0;
  int hclk_edges = 0;

  always @(posedge core_clk)
    core_edges++;

  always @(posedge hclk)
    hclk_edges++;

  always @(negedge core_clk) begin
    if (!done) begin
      samples++;
      if ($isunknown(mot_ready))
        unknown("mot_ready", "core_clk", mot_ready);
      if ($isunknown(src_ready))
        unknown("src_ready", "core_clk", src_ready);
      if ($isunknown(ref0_rsp_ready))
        unknown("ref0_rsp_ready", "core_clk", ref0_rsp_ready);
      if ($isunknown(ref1_rsp_ready))
        unknown("ref1_rsp_ready", "core_clk", ref1_rsp_ready);
      if (core_edges >= 2) begin
        if ($isunknown(ref0_req_valid))
          unknown("ref0_req_valid", "core_clk", ref0_req_valid);
        if ($isunknown(ref1_req_valid))
          unknown("ref1_req_valid", "core_clk", ref1_req_valid);
        if ($isunknown(dec_valid))
          unknown("dec_valid", "core_clk", dec_valid);
        if ($isunknown(recon_out_valid))
          unknown("recon_out_valid", "core_clk", recon_out_valid);
        if ($isunknown(scan_out))
          unknown("scan_out", "core_clk", 64'(scan_out));

        // what a valid output offers must be known too
        if (ref0_req_valid === 1'b1 && $isunknown({ref0_req_x, ref0_req_y, ref0_req_ref}))
          unknown("ref0 request fields", "core_clk", 64'({ref0_req_x, ref0_req_y, ref0_req_ref}));
        if (ref1_req_valid === 1'b1 && $isunknown({ref1_req_x, ref1_req_y, ref1_req_ref}))
          unknown("ref1 request fields", "core_clk", 64'({ref1_req_x, ref1_req_y, ref1_req_ref}));
        if (dec_valid === 1'b1 && $isunknown(dec_data))
          unknown("dec_data", "core_clk", dec_data[63:0]);
        if (recon_out_valid === 1'b1 && $isunknown(recon_out_data))
          unknown("recon_out_data", "core_clk", recon_out_data[63:0]);
      end
    end
  end

  always @(negedge hclk) begin
    if (!done && hclk_edges >= 2) begin
      if ($isunknown(ahb_hreadyout))
        unknown("ahb_hreadyout", "hclk", ahb_hreadyout);
      if ($isunknown(ahb_hresp))
        unknown("ahb_hresp", "hclk", ahb_hresp);
    end
  end

  // Resets at their minimum lengths, each released 50 ps after the first edge of its own clock
  // that ends the minimum. The neighbor models see the core release one edge ahead.
  initial begin
    real core_minimum;
    core_minimum = real'(CORE_RESET_CYCLES) * CORE_PERIOD;
    if (real'(CORE_RESET_HCLK_CYCLES) * HCLK_PERIOD > core_minimum)
      core_minimum = real'(CORE_RESET_HCLK_CYCLES) * HCLK_PERIOD;
    fork
      begin
        forever begin
          @(posedge hclk);
          if ($realtime + RELEASE_HOLD >= real'(AHB_RESET_CYCLES) * HCLK_PERIOD)
            break;
        end
        #(RELEASE_HOLD);
        ahb_hresetn = 1'b1;
      end
      begin
        forever begin
          @(posedge core_clk);
          if ($realtime + CORE_PERIOD + RELEASE_HOLD >= core_minimum)
            break;
        end
        #(RELEASE_HOLD);
        core_release = 1'b1;
        @(posedge core_clk);
        #(RELEASE_HOLD);
        core_rst_n = 1'b1;
        core_release = 1'b0;
        $display("core_rst_n released at %0.3f ns, ahb_hresetn at %0.3f ns", $realtime, ahb_release_ns);
      end
    join
  end

  // Reconstruction shares the core reset, so recon_in_valid stays low in it and for the first
  // two cycles after it, then carries a beat in about half of the cycles
  logic [31:0] rng = 32'h5851f42d;

  function automatic logic [31:0] random32();
    rng ^= rng << 13;
    rng ^= rng >> 17;
    rng ^= rng << 5;
    return rng;
  endfunction

  initial begin
    wait (core_rst_n === 1'b1);
    repeat (QUIET_CYCLES) @(posedge core_clk);
    forever begin
      #(RELEASE_HOLD);
      recon_in_valid = random32() % 2 == 0;
      for (int i = 0; i < 16; i++)
        recon_in_data[32*i +: 32] = random32();
      @(posedge core_clk);
    end
  end

  // case files
  logic [43:0] case_regs [0:255];

  initial begin
    int reads;
    bit hrdata_unknown;
    if (!$value$plusargs("cycles=%d", traffic_cycles))
      traffic_cycles = 1500;
    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    u_mot.seed(seed);
    u_src.seed(seed + 1);
    u_ref0.seed(seed);
    u_ref1.seed(seed);
    u_ahb.seed(seed);
    for (int i = 0; i < 256; i++)
      case_regs[i] = '1;
    $readmemh("tests/cases/workload/regs.hex", case_regs);
    u_mot.load("tests/cases/workload/mot.hex", MOTION_WORDS);
    u_src.load("tests/cases/workload/src.hex", SOURCE_WORDS);
    if (case_regs[0] === '1 || $isunknown(case_regs[0]) || $isunknown(u_mot.words[0])
        || $isunknown(u_src.words[SOURCE_WORDS - 1])) begin
      $display("FOURSTATE FAIL the workload case files are missing or short");
      $finish;
    end
    u_ref0.width = 256;
    u_ref0.height = 64;
    u_ref1.width = 256;
    u_ref1.height = 64;
    $display("four-state start: both resets low from time 0, %0d cycles of traffic after release", traffic_cycles);

    wait (ahb_hresetn === 1'b1 && core_rst_n === 1'b1);
    u_ref0.armed = 1'b1;
    u_ref1.armed = 1'b1;
    u_mot.restart();
    u_src.restart();
    u_mot.enabled = 1'b1;
    u_src.enabled = 1'b1;

    // the case's registers, CTRL with RUN last
    u_ahb.clear();
    for (int i = 0; i < 256 && case_regs[i] !== '1; i++)
      u_ahb.add(1'b1, 2'd2, 1'b1, case_regs[i][43:32], 3'd2, case_regs[i][31:0], 0);
    u_ahb.run();

    // STATUS read now and then while the streams run
    reads = 0;
    hrdata_unknown = 1'b0;
    while (core_cycle < 64'(traffic_cycles) + 64'd20) begin
      repeat (20) @(posedge hclk);
      u_ahb.clear();
      u_ahb.add(1'b1, 2'd2, 1'b0, STATUS, 3'd2, '0, 0);
      u_ahb.add(1'b1, 2'd2, 1'b0, 12'h004, 3'd2, '0, 0);
      u_ahb.run();
      reads += 2;
      if ($isunknown(u_ahb.op_rdata[0]) || $isunknown(u_ahb.op_rdata[1])) begin
        hrdata_unknown = 1'b1;
        unknown("ahb_hrdata of a read", "hclk", 64'(u_ahb.op_rdata[0]));
      end
    end
    done = 1'b1;

    $display("four-state: %0d core samples, %0d AHB reads, %0d motion and %0d source words taken, %0d and %0d requests",
             samples, reads, u_mot.transfers, u_src.transfers, u_ref0.requests, u_ref1.requests);
    if (unknowns > 0)
      $display("FOURSTATE FAIL %0d unknown control samples", unknowns);
    else if (u_ahb.failed || u_ref0.failed || u_ref1.failed)
      $display("FOURSTATE FAIL a neighbor model failed (%s%s%s)", u_ahb.reason, u_ref0.reason, u_ref1.reason);
    else if (u_mot.transfers == 0 || u_src.transfers == 0 || u_ref0.requests == 0)
      $display("FOURSTATE FAIL the light traffic did not reach the engine");
    else
      $display("FOURSTATE PASS");
    $finish;
  end

endmodule
