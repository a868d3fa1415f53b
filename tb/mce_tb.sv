// Merge-candidate engine testbench
`timescale 1ns/1ps

module mce_tb;

  localparam real HCLK_PERIOD = 2.0;

  // Resets are released this long after an edge, like a flop's output
  localparam real RELEASE_HOLD = 0.05;
  localparam int MOTION_WORDS_PER_CTU = 164;
  localparam int SOURCE_WORDS_PER_CTU = 256;
  localparam int RECORDS_PER_CTU = 21;

  // register map
  localparam logic [11:0] CTRL = 12'h000;
  localparam logic [11:0] LAMBDA = 12'h004;
  localparam logic [11:0] STATUS = 12'h100;
  localparam int REGISTERS = 13;
  localparam logic [11:0] REGISTER_ADDR [0:REGISTERS-1] = '{
    12'h000, 12'h004, 12'h008, 12'h00C, 12'h010, 12'h020, 12'h024, 12'h028, 12'h02C,
    12'h030, 12'h034, 12'h038, 12'h03C};
  localparam logic [31:0] REGISTER_MASK [0:REGISTERS-1] = '{
    32'h0000003F, 32'h0000FFFF, 32'h0000FFFF, 32'h1FFF1FFF, 32'h00000077, 32'hFFFFFFFF, 32'hFFFFFFFF,
    32'hFFFFFFFF, 32'hFFFFFFFF, 32'h77777777, 32'h77777777, 32'h77777777, 32'h77777777};
  localparam logic [31:0] REGISTER_RESET [0:REGISTERS-1] = '{
    32'h00000000, 32'h00000000, 32'h00000000, 32'h08700F00, 32'h00000000, 32'h00000000, 32'h00000000,
    32'h00000000, 32'h00000000, 32'h76543210, 32'h76543210, 32'h76543210, 32'h76543210};
  localparam logic [31:0] STATUS_RESET = 32'h00040000;
  localparam logic [31:0] STATUS_CORE_RESET = 32'h00040000;
  localparam logic [31:0] STATUS_CONFIG_PENDING = 32'h00020000;
  localparam logic [31:0] STATUS_BUSY = 32'h00010000;
  localparam logic [11:0] ERROR_ADDR [0:12] = '{
    12'h014, 12'h018, 12'h01C, 12'h040, 12'h0FC, 12'h104, 12'h200, 12'hFFC, 12'h001, 12'h002, 12'h003, 12'h00E,
    12'h101};
  localparam logic [2:0] ERROR_SIZE [0:4] = '{3'd0, 3'd1, 3'd3, 3'd5, 3'd7};
  localparam int SNAPSHOT_STEPS = 6;

  // source pacing modes
  localparam int FULL_RATE = 0;
  localparam int RANDOM_GAPS = 1;
  localparam int PACED = 2;
  localparam int GARBAGE = 3;

  // run options
  string test_name = "";
  int seed = 1;
  real core_period = 0.694;
  real core_reset_ns = 11.104;

  // clocks
  logic core_clk = 1'b0;
  logic hclk = 1'b0;
  logic [63:0] core_cycle = '0;
  logic [63:0] hclk_cycle = '0;

  initial begin
    if (!$value$plusargs("period_ns=%f", core_period))
      core_period = 0.694;
    core_reset_ns = 16.0 * core_period > 5.0 * HCLK_PERIOD ? 16.0 * core_period : 5.0 * HCLK_PERIOD;
    forever #(core_period / 2.0) core_clk = ~core_clk;
  end

  // The phase of hclk follows the seed, so runs see different alignments
  initial begin
    int value;
    if (!$value$plusargs("seed=%d", value))
      value = 1;
    #(real'((value * 7919 + 331) % 1000) / 1000.0 * HCLK_PERIOD);
    forever #(HCLK_PERIOD / 2.0) hclk = ~hclk;
  end

  always @(posedge core_clk)
    core_cycle <= core_cycle + 1;

  always @(posedge hclk)
    hclk_cycle <= hclk_cycle + 1;

  // resets
  logic core_rst_n = 1'b0;
  logic ahb_hresetn = 1'b0;
  logic core_release = 1'b0;
  logic scan_mode = 1'b0;

  // CTUs finished since the core left reset, as STATUS counts them
  int ctus_done = 0;

  // engine ports
  logic [39:0]  scan_out;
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
  logic         dec_ready;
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
  logic         recon_in_valid;
  logic [511:0] recon_in_data;
  logic         recon_out_valid;
  logic [511:0] recon_out_data;

  mce_top dut (
    .core_clk        (core_clk),
    .hclk            (hclk),
    .core_rst_n      (core_rst_n),
    .scan_mode       (scan_mode),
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

  // neighbor models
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

  mce_tb_record_sink u_sink (
    .clk          (core_clk),
    .rst_n        (core_rst_n),
    .release_next (core_release),
    .cycle        (core_cycle),
    .dec_valid    (dec_valid),
    .dec_ready    (dec_ready),
    .dec_data     (dec_data)
  );

  mce_tb_passthrough u_recon (
    .clk          (core_clk),
    .rst_n        (core_rst_n),
    .release_next (core_release),
    .cycle        (core_cycle),
    .in_valid     (recon_in_valid),
    .in_data      (recon_in_data),
    .out_valid    (recon_out_valid),
    .out_data     (recon_out_data)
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
  bit verdict = 1'b0;

  // The calling process waits here, so nothing is printed after the verdict
  task automatic bench_fail(input string why);
    if (!verdict) begin
      verdict = 1'b1;
      $display("BENCH FAIL %s", why);
      $finish;
    end
    forever @(posedge core_clk);
  endtask

  task automatic bench_pass();
    if (!verdict) begin
      verdict = 1'b1;
      $display("BENCH PASS");
      $finish;
    end
    forever @(posedge core_clk);
  endtask

  always @(posedge core_clk) begin
    if (u_sink.failed)
      bench_fail(u_sink.reason);
    else if (u_ref0.failed)
      bench_fail({"ref0: ", u_ref0.reason});
    else if (u_ref1.failed)
      bench_fail({"ref1: ", u_ref1.reason});
    else if (u_recon.failed)
      bench_fail({"pass-through: ", u_recon.reason});
    else if (u_ahb.failed)
      bench_fail({"ahb: ", u_ahb.reason});
  end

  // ports in core reset
  bit reset_checks = 1'b0;
  int core_reset_edges = 0;
  int ahb_reset_edges = 0;

  always @(negedge core_rst_n) begin
    #0.001;
    if (reset_checks && (mot_ready || src_ready || ref0_rsp_ready || ref1_rsp_ready))
      bench_fail($sformatf("a ready output is high as the core reset is asserted (mot %b src %b rsp0 %b rsp1 %b)",
                           mot_ready, src_ready, ref0_rsp_ready, ref1_rsp_ready));
  end

  // Leaving core reset: every ready stays low up to the third edge after the
  // release, in test mode too, and mot_ready and src_ready are high after it,
  // since the stores are empty.
  always @(posedge core_rst_n) begin
    int expected;
    if (reset_checks) begin
      expected = 3;
      for (int edge_count = 1; edge_count <= expected; edge_count++) begin
        @(posedge core_clk);
        #0.01;
        if (!core_rst_n)
          break;
        if (edge_count < expected && (mot_ready || src_ready || ref0_rsp_ready || ref1_rsp_ready))
          bench_fail($sformatf("a ready output is high %0d edges after the core reset ends (scan_mode %b)",
                               edge_count, scan_mode));
        if (edge_count == expected && !(mot_ready && src_ready))
          bench_fail($sformatf("mot_ready %b src_ready %b %0d edges after the core reset ends (scan_mode %b)",
                               mot_ready, src_ready, edge_count, scan_mode));
      end
    end
  end

  // Valid outputs are judged from the second edge in reset, when a reset flop has acted
  always @(posedge core_clk) begin
    if (!core_rst_n) begin
      core_reset_edges++;
      if (reset_checks && (mot_ready || src_ready || ref0_rsp_ready || ref1_rsp_ready))
        bench_fail("a ready output is high in core reset");
      if (reset_checks && core_reset_edges >= 2 && (ref0_req_valid || ref1_req_valid || dec_valid))
        bench_fail($sformatf("a valid output is high in core reset (req0 %b req1 %b dec %b)",
                             ref0_req_valid, ref1_req_valid, dec_valid));
    end else begin
      core_reset_edges = 0;
    end
  end

  always @(posedge hclk) begin
    if (!ahb_hresetn) begin
      ahb_reset_edges++;
      if (reset_checks && ahb_reset_edges >= 2 && (!ahb_hreadyout || ahb_hresp))
        bench_fail($sformatf("ahb_hreadyout %b ahb_hresp %b in AHB reset", ahb_hreadyout, ahb_hresp));
    end else begin
      ahb_reset_edges = 0;
    end
  end

  // Resets at their minimum lengths. Each is asserted at a random point of a
  // cycle and released on an edge of its own clock.
  function automatic real random_fraction();
    return real'($urandom_range(999, 1)) / 1000.0;
  endfunction

  task automatic core_reset(input real extra_ns);
    real start;
    #(random_fraction() * core_period);
    core_rst_n = 1'b0;
    ctus_done = 0;
    start = $realtime;
    forever begin
      @(posedge core_clk);
      if ($realtime + core_period - start >= core_reset_ns + extra_ns - 0.0005)
        break;
    end
    #(RELEASE_HOLD);
    core_release = 1'b1;
    @(posedge core_clk);
    #(RELEASE_HOLD);
    core_rst_n = 1'b1;
    core_release = 1'b0;
  endtask

  task automatic ahb_reset(input real extra_ns);
    real start;
    #(random_fraction() * HCLK_PERIOD);
    ahb_hresetn = 1'b0;
    start = $realtime;
    forever begin
      @(posedge hclk);
      if ($realtime - start >= 3.0 * HCLK_PERIOD + extra_ns - 0.0005)
        break;
    end
    #(RELEASE_HOLD);
    ahb_hresetn = 1'b1;
  endtask

  task automatic both_resets();
    real offset;
    offset = random_fraction() * 8.0;
    fork
      begin
        if ($urandom_range(1, 0) == 0)
          #(offset);
        core_reset(0.0);
      end
      begin
        if ($urandom_range(1, 0) == 0)
          #(offset);
        ahb_reset(0.0);
      end
    join
  endtask

  // AHB accesses
  task automatic ahb_access(input bit write, input logic [11:0] addr, input logic [2:0] size, input logic [31:0] wdata,
                            input bit expect_error, output logic [31:0] rdata);
    u_ahb.clear();
    u_ahb.add(1'b1, 2'd2, write, addr, size, wdata, 0);
    u_ahb.run();
    rdata = u_ahb.op_rdata[0];
    if (u_ahb.op_error[0] != expect_error)
      bench_fail($sformatf("%0s of 0x%03h size %0d answered %0s, expected %0s", write ? "write" : "read", addr, size,
                           u_ahb.op_error[0] ? "ERROR" : "OKAY", expect_error ? "ERROR" : "OKAY"));
  endtask

  task automatic ahb_write(input logic [11:0] addr, input logic [31:0] value);
    logic [31:0] unused;
    ahb_access(1'b1, addr, 3'd2, value, 1'b0, unused);
  endtask

  task automatic ahb_read(input logic [11:0] addr, output logic [31:0] value);
    ahb_access(1'b0, addr, 3'd2, '0, 1'b0, value);
  endtask

  task automatic expect_register(input logic [11:0] addr, input logic [31:0] want, input logic [31:0] mask);
    logic [31:0] value;
    ahb_read(addr, value);
    if ((value & mask) !== (want & mask))
      bench_fail($sformatf("register 0x%03h reads 0x%08h, expected 0x%08h (mask 0x%08h)", addr, value, want, mask));
  endtask

  function automatic int register_index(input logic [11:0] addr);
    for (int i = 0; i < REGISTERS; i++)
      if (REGISTER_ADDR[i] == addr)
        return i;
    return -1;
  endfunction

  // Allow a written configuration to reach the core before traffic starts
  task automatic settle();
    repeat (40) @(posedge hclk);
  endtask

  // case files
  string case_name = "";
  logic [31:0] case_info [0:7];
  logic [43:0] case_regs [0:255];
  int case_width = 0;
  int case_height = 0;
  int case_ctus = 0;
  int case_records = 0;

  function automatic bit file_exists(input string path);
    int handle;
    handle = $fopen(path, "r");
    if (handle == 0)
      return 1'b0;
    $fclose(handle);
    return 1'b1;
  endfunction

  task automatic load_case(input string name);
    string folder;
    folder = {"tests/cases/", name};
    if (!file_exists({folder, "/info.hex"}) || !file_exists({folder, "/regs.hex"}) || !file_exists({folder, "/mot.hex"})
        || !file_exists({folder, "/src.hex"}) || !file_exists({folder, "/dec.hex"}))
      bench_fail($sformatf("case %s is missing or lacks one of info, regs, mot, src and dec.hex", name));
    for (int i = 0; i < 8; i++)
      case_info[i] = '0;
    for (int i = 0; i < 256; i++)
      case_regs[i] = '1;
    $readmemh({folder, "/info.hex"}, case_info);
    $readmemh({folder, "/regs.hex"}, case_regs);
    case_name = name;
    case_width = case_info[0];
    case_height = case_info[1];
    case_ctus = case_info[2];
    case_records = case_info[5];
    if (case_ctus < 1 || case_info[3] != MOTION_WORDS_PER_CTU * case_ctus || case_info[4] != SOURCE_WORDS_PER_CTU * case_ctus
        || case_records < 1 || case_records > RECORDS_PER_CTU * case_ctus || case_info[4] > 16384)
      bench_fail($sformatf("case %s: info.hex is inconsistent (%0d CTUs, %0d motion words, %0d source words, %0d records)",
                           name, case_ctus, case_info[3], case_info[4], case_records));
    u_mot.load({folder, "/mot.hex"}, case_info[3]);
    u_src.load({folder, "/src.hex"}, case_info[4]);
    u_sink.load({folder, "/dec.hex"}, case_records);
    u_ref0.width = case_width;
    u_ref0.height = case_height;
    u_ref1.width = case_width;
    u_ref1.height = case_height;
  endtask

  // The case's value of a register, or its reset value
  function automatic logic [31:0] case_register(input logic [11:0] addr);
    logic [31:0] value;
    value = REGISTER_RESET[register_index(addr)];
    for (int i = 0; i < 256 && case_regs[i] != '1; i++)
      if (case_regs[i][43:32] == addr)
        value = case_regs[i][31:0];
    return value;
  endfunction

  // Every register from its reset value, then the case's writes. et_enable
  // of 0 or 1 overrides CTRL bit 1.
  task automatic apply_case_registers(input int et_enable);
    logic [31:0] value;
    for (int i = 0; i < REGISTERS; i++)
      ahb_write(REGISTER_ADDR[i], REGISTER_RESET[i]);
    for (int i = 0; i < 256 && case_regs[i] != '1; i++) begin
      value = case_regs[i][31:0];
      if (case_regs[i][43:32] == CTRL && et_enable >= 0)
        value[1] = et_enable[0];
      ahb_write(case_regs[i][43:32], value);
    end
    if (et_enable >= 0) begin
      value = case_register(CTRL);
      value[1] = et_enable[0];
      ahb_write(CTRL, value);
    end
  endtask

  // traffic
  longint case_cycles = 0;
  int case_peak [0:1] = '{0, 0};

  task automatic set_stalls(input bit on);
    u_mot.mode = on ? RANDOM_GAPS : FULL_RATE;
    u_src.mode = on ? RANDOM_GAPS : FULL_RATE;
    u_mot.gap_percent = 30;
    u_src.gap_percent = 30;
    u_ref0.stalls = on;
    u_ref1.stalls = on;
    u_sink.stalls = on;
  endtask

  task automatic start_traffic();
    u_sink.restart();
    u_mot.restart();
    u_src.restart();
    u_mot.enabled = 1'b1;
    u_src.enabled = 1'b1;
  endtask

  task automatic stop_traffic();
    u_mot.enabled = 1'b0;
    u_src.enabled = 1'b0;
  endtask

  // Wait for every record of the case, then make sure nothing more comes
  task automatic finish_traffic(input string label);
    longint budget;
    logic [63:0] start;
    budget = 40000 * case_ctus + 20000;
    if (u_mot.mode == PACED)
      budget += longint'(u_mot.interval) * MOTION_WORDS_PER_CTU * case_ctus;
    start = core_cycle;
    while (u_sink.received < case_records) begin
      @(posedge core_clk);
      if (core_cycle - start > budget)
        bench_fail($sformatf("watchdog: %s: %0d of %0d records, %0d of %0d motion and %0d of %0d source words taken after %0d cycles",
                             label, u_sink.received, case_records, u_mot.next, u_mot.count, u_src.next, u_src.count, budget));
    end
    repeat (200) @(posedge core_clk);
    if (u_mot.next != u_mot.count || u_src.next != u_src.count)
      bench_fail($sformatf("%s: all records sent with %0d of %0d motion and %0d of %0d source words taken", label,
                           u_mot.next, u_mot.count, u_src.next, u_src.count));
    stop_traffic();
    ctus_done += case_ctus;
    case_cycles = u_sink.last_transfer - u_mot.first_transfer;
    $display("%s: %0d records match, %0d cycles from the first motion word to the last record, at most %0d and %0d requests outstanding",
             label, case_records, case_cycles, u_ref0.peak, u_ref1.peak);
    case_peak[0] = u_ref0.peak;
    case_peak[1] = u_ref1.peak;
    u_ref0.peak = 0;
    u_ref1.peak = 0;
  endtask

  task automatic play_case(input string name, input int et_enable);
    load_case(name);
    apply_case_registers(et_enable);
    settle();
    start_traffic();
    finish_traffic(name);
    settle();
    expect_status(ctus_done, 32'h0001FFFF, {"after ", name});
  endtask

  task automatic expect_status(input logic [31:0] want, input logic [31:0] mask, input string when);
    logic [31:0] value;
    ahb_read(STATUS, value);
    if ((value & mask) !== (want & mask))
      bench_fail($sformatf("STATUS reads 0x%08h %s, expected 0x%08h under mask 0x%08h", value, when, want, mask));
  endtask

  // start of every run
  task automatic seed_models(input int value);
    u_mot.seed(value);
    u_src.seed(value + 1);
    u_ref0.seed(value);
    u_ref1.seed(value);
    u_sink.seed(value);
    u_recon.seed(value);
    u_ahb.seed(value);
  endtask

  task automatic start_bench(input bit random_start);
    seed_models(seed);
    void'($urandom(seed));
    if (random_start) begin

      // run on random inputs with neither reset asserted
      core_rst_n = 1'b1;
      ahb_hresetn = 1'b1;
      u_mot.mode = GARBAGE;
      u_src.mode = GARBAGE;
      u_ahb.checking = 1'b0;
      u_ahb.clear();
      for (int i = 0; i < 24; i++)
        u_ahb.add($urandom_range(1, 0), 2'($urandom_range(3, 0)), $urandom_range(1, 0), 12'($urandom_range(12'h13f, 0)),
                  3'($urandom_range(3, 0)), $urandom, 0);
      fork
        u_ahb.run();
        repeat ($urandom_range(300, 50)) @(posedge core_clk);
      join
      both_resets();
      u_mot.mode = FULL_RATE;
      u_src.mode = FULL_RATE;
      u_ahb.checking = 1'b1;
    end else begin
      fork
        begin
          #(3.0 * HCLK_PERIOD);
          @(posedge hclk);
          #(RELEASE_HOLD);
          ahb_hresetn = 1'b1;
        end
        begin
          #(core_reset_ns);
          @(posedge core_clk);
          #(RELEASE_HOLD);
          core_release = 1'b1;
          @(posedge core_clk);
          #(RELEASE_HOLD);
          core_rst_n = 1'b1;
          core_release = 1'b0;
        end
      join
    end
    reset_checks = 1'b1;
    u_ref0.armed = 1'b1;
    u_ref1.armed = 1'b1;
    u_sink.armed = 1'b1;
    repeat (4) @(posedge hclk);
  endtask

  // Keep the first CTUs of the loaded case only. A new picture can start at
  // any CTU header, so the engine sees a complete picture prefix.
  task automatic keep_ctus(input int ctus);
    int records;
    int ends;
    records = 0;
    ends = 0;
    while (ends < ctus && records < case_records) begin
      if (u_sink.expected[records][99])
        ends++;
      records++;
    end
    if (ends < ctus)
      bench_fail($sformatf("case %s: fewer than %0d CTUs end with a last record", case_name, ctus));
    case_ctus = ctus;
    case_records = records;
    u_sink.count = records;
    u_mot.count = MOTION_WORDS_PER_CTU * ctus;
    u_src.count = SOURCE_WORDS_PER_CTU * ctus;
  endtask

  task automatic run_workload();
    start_bench(1'b0);
    load_case("workload");
    if (case_ctus != 4)
      bench_fail($sformatf("the workload case has %0d CTUs, not 4", case_ctus));
    apply_case_registers(0);
    settle();
    expect_status(STATUS_CONFIG_PENDING, STATUS_CONFIG_PENDING | STATUS_BUSY, "before the first CTU");
    start_traffic();

    // halfway through the first CTU
    repeat (4000) @(posedge core_clk);
    expect_status(STATUS_BUSY, 32'h0007FFFF, "in the first CTU");
    finish_traffic("workload");
    $display("FIGURE cycles_per_ctu %0d", case_cycles / case_ctus);

    // CTU count since reset, idle, nothing pending, out of reset
    settle();
    expect_status(case_ctus, 32'h0007FFFF, "after the workload");
  endtask

  // The interface allows 64 requests outstanding per channel, and at a
  // latency of 85 cycles the engine needs all of them to keep within 9,000
  // cycles per CTU. The cache model fails any request beyond the 64th. No
  // FIGURE line is printed, so the bench's cycle figures stay the workload's.
  localparam int SLOW_CACHE_LATENCY = 85;
  localparam int SLOW_CACHE_CYCLES_PER_CTU = 9000;
  localparam int OUTSTANDING_LIMIT = 64;

  task automatic run_latency();
    real per_ctu;
    start_bench(1'b0);
    u_ref0.latency = SLOW_CACHE_LATENCY;
    u_ref1.latency = SLOW_CACHE_LATENCY;
    load_case("workload");
    apply_case_registers(0);
    settle();
    start_traffic();
    finish_traffic($sformatf("workload at a cache latency of %0d cycles", SLOW_CACHE_LATENCY));
    per_ctu = real'(case_cycles) / case_ctus;
    $display("latency %0d: %0.1f cycles per CTU, at most %0d and %0d requests outstanding", SLOW_CACHE_LATENCY,
             per_ctu, case_peak[0], case_peak[1]);
    for (int channel = 0; channel < 2; channel++)
      if (case_peak[channel] != OUTSTANDING_LIMIT)
        bench_fail($sformatf("ref%0d: at most %0d requests outstanding at a latency of %0d cycles, expected %0d",
                             channel, case_peak[channel], SLOW_CACHE_LATENCY, OUTSTANDING_LIMIT));
    if (per_ctu > SLOW_CACHE_CYCLES_PER_CTU)
      bench_fail($sformatf("%0.1f cycles per CTU at a cache latency of %0d cycles, above %0d", per_ctu,
                           SLOW_CACHE_LATENCY, SLOW_CACHE_CYCLES_PER_CTU));
  endtask

  // Cycles are compared at full rate. Under random back-pressure the two
  // passes differ by several hundred cycles either way from seed to seed,
  // more than early termination saves, so there only the records are checked.
  // The first two CTUs of the case keep the four passes short.
  task automatic run_stalls();
    longint cycles [0:1];
    start_bench(1'b0);
    load_case("partition");
    keep_ctus(2);
    for (int stalls = 0; stalls < 2; stalls++) begin
      set_stalls(stalls);
      for (int et = 0; et < 2; et++) begin
        seed_models(seed + 100);
        apply_case_registers(et);
        settle();
        start_traffic();
        finish_traffic($sformatf("partition, ET %0s, %0s", et ? "on" : "off",
                                 stalls ? "random back-pressure on every stream" : "full rate"));
        if (!stalls)
          cycles[et] = case_cycles;
      end
    end
    set_stalls(1'b0);
    if (cycles[1] >= cycles[0])
      bench_fail($sformatf("early termination saves nothing: %0d cycles with ET on, %0d with ET off", cycles[1], cycles[0]));
  endtask

  // ET_ENABLE never changes a record, so runs differ in it to widen what runs
  task automatic run_cases(input string names [$], input int et_enable, input bit stalls);
    start_bench(1'b0);
    set_stalls(stalls);
    foreach (names[i])
      play_case(names[i], et_enable);
    set_stalls(1'b0);
  endtask

  // The decoder model is paced at one motion word every 50 cycles
  task automatic run_temporal();
    start_bench(1'b0);
    u_mot.mode = PACED;
    u_mot.interval = 50;
    play_case("temporal", -1);
    u_mot.mode = FULL_RATE;
    play_case("overflow", 1);
    play_case("pictures2", 1);
  endtask

  // AHB reset released on an edge, with a write in the first address phase
  task automatic ahb_reset_then_write(input logic [11:0] addr, input logic [31:0] value);
    real start;
    #(random_fraction() * HCLK_PERIOD);
    ahb_hresetn = 1'b0;
    start = $realtime;
    forever begin
      @(posedge hclk);
      if ($realtime - start >= 3.0 * HCLK_PERIOD - 0.0005)
        break;
    end
    #(RELEASE_HOLD);
    ahb_hresetn = 1'b1;
    u_ahb.clear();
    u_ahb.add(1'b1, 2'd2, 1'b1, addr, 3'd2, value, 0);
    u_ahb.run(1'b1);
    if (u_ahb.op_error[0])
      bench_fail("ERROR on the write in the first address phase after AHB reset");
  endtask

  task automatic expect_reset_values(input logic [11:0] except_addr, input logic [31:0] except_value);
    for (int i = 0; i < REGISTERS; i++)
      expect_register(REGISTER_ADDR[i], REGISTER_ADDR[i] == except_addr ? except_value : REGISTER_RESET[i], '1);
  endtask

  task automatic expect_all_registers(input logic [31:0] values [0:REGISTERS-1]);
    for (int i = 0; i < REGISTERS; i++)
      expect_register(REGISTER_ADDR[i], values[i] & REGISTER_MASK[i], '1);
  endtask

  // PIC_SIZE takes multiples of 16 only
  function automatic logic [31:0] legal_value(input int index, input logic [31:0] value);
    return REGISTER_ADDR[index] == 12'h00C ? value & 32'hFFF0FFF0 : value;
  endfunction

  task automatic run_ahb();
    logic [31:0] value;
    logic [31:0] first_value;
    logic [31:0] lambda;
    logic [31:0] values [0:REGISTERS-1];
    int errors;

    // from a random start, both resets at their minimum lengths
    start_bench(1'b1);

    // core held in reset while the AHB side restarts and is read
    first_value = $urandom & 32'hFFFF;
    fork
      core_reset(400.0);
      begin
        #(random_fraction() * 4.0);
        ahb_reset_then_write(LAMBDA, first_value);
        expect_reset_values(LAMBDA, first_value);
        expect_status(STATUS_RESET, '1, "in core reset");
      end
    join
    settle();
    expect_status(32'h0, 32'h0005FFFF, "after core reset");

    // register map and reserved bits
    for (int i = 0; i < REGISTERS; i++) begin
      value = legal_value(i, $urandom);
      ahb_write(REGISTER_ADDR[i], value);
      expect_register(REGISTER_ADDR[i], value & REGISTER_MASK[i], '1);
      ahb_write(REGISTER_ADDR[i], legal_value(i, '1));
      expect_register(REGISTER_ADDR[i], legal_value(i, REGISTER_MASK[i]), '1);
      ahb_write(REGISTER_ADDR[i], '0);
      expect_register(REGISTER_ADDR[i], '0, '1);
    end

    // back-to-back write and read of every register, NONSEQ and SEQ
    u_ahb.clear();
    for (int i = 0; i < REGISTERS; i++) begin
      values[i] = legal_value(i, $urandom);
      u_ahb.add(1'b1, i % 2 ? 2'd3 : 2'd2, 1'b1, REGISTER_ADDR[i], 3'd2, values[i], 0);
      u_ahb.add(1'b1, i % 2 ? 2'd2 : 2'd3, 1'b0, REGISTER_ADDR[i], 3'd2, '0, 0);
    end
    u_ahb.run();
    for (int i = 0; i < REGISTERS; i++)
      if (u_ahb.op_error[2*i] || u_ahb.op_error[2*i+1] || u_ahb.op_rdata[2*i+1] !== (values[i] & REGISTER_MASK[i]))
        bench_fail($sformatf("back-to-back write and read of 0x%03h returned 0x%08h, expected 0x%08h", REGISTER_ADDR[i],
                             u_ahb.op_rdata[2*i+1], values[i] & REGISTER_MASK[i]));
    expect_all_registers(values);

    // every kind of ERROR, each followed at once by a read, and no register changed
    errors = 0;
    for (int pass = 0; pass < 2; pass++) begin
      u_ahb.clear();
      foreach (ERROR_ADDR[i]) begin
        u_ahb.add(1'b1, 2'd2, pass == 0, ERROR_ADDR[i], 3'd2, $urandom, 0);
        u_ahb.add(1'b1, 2'd2, 1'b0, LAMBDA, 3'd2, '0, 0);
      end
      foreach (ERROR_SIZE[i]) begin
        u_ahb.add(1'b1, 2'd2, pass == 0, LAMBDA, ERROR_SIZE[i], $urandom, 0);
        u_ahb.add(1'b1, 2'd2, 1'b0, LAMBDA, 3'd2, '0, 0);
      end
      if (pass == 0) begin
        u_ahb.add(1'b1, 2'd2, 1'b1, STATUS, 3'd2, $urandom, 0);
        u_ahb.add(1'b1, 2'd2, 1'b0, LAMBDA, 3'd2, '0, 0);
      end
      u_ahb.run();
      for (int i = 0; i < u_ahb.ops; i += 2) begin
        if (!u_ahb.op_error[i])
          bench_fail($sformatf("%0s of 0x%03h size %0d answered OKAY, expected ERROR", u_ahb.op_write[i] ? "write" : "read",
                               u_ahb.op_addr[i], u_ahb.op_size[i]));
        if (u_ahb.op_error[i+1] || u_ahb.op_rdata[i+1] !== (values[1] & REGISTER_MASK[1]))
          bench_fail($sformatf("read of LAMBDA after an ERROR returned 0x%08h (%0s), expected 0x%08h", u_ahb.op_rdata[i+1],
                               u_ahb.op_error[i+1] ? "ERROR" : "OKAY", values[1] & REGISTER_MASK[1]));
        errors++;
      end
    end
    expect_all_registers(values);
    expect_status(STATUS_CONFIG_PENDING, 32'h0007FFFF, "after register writes with the core idle");

    // IDLE and BUSY answered OKAY at once and never write
    u_ahb.clear();
    u_ahb.add(1'b1, 2'd0, 1'b1, LAMBDA, 3'd2, ~values[1], 0);
    u_ahb.add(1'b1, 2'd1, 1'b1, LAMBDA, 3'd2, ~values[1], 0);
    u_ahb.add(1'b1, 2'd0, 1'b0, 12'h014, 3'd0, '0, 0);
    u_ahb.add(1'b1, 2'd1, 1'b1, STATUS, 3'd2, '0, 0);
    u_ahb.add(1'b1, 2'd2, 1'b0, LAMBDA, 3'd2, '0, 0);
    u_ahb.run();
    for (int i = 0; i < 4; i++)
      if (u_ahb.op_error[i])
        bench_fail($sformatf("ERROR on an IDLE or BUSY transfer (%0d)", i));
    if (u_ahb.op_rdata[4] !== (values[1] & REGISTER_MASK[1]))
      bench_fail($sformatf("LAMBDA reads 0x%08h after IDLE and BUSY writes", u_ahb.op_rdata[4]));

    // transfers to another slave, whose wait states hold our address phase
    value = $urandom & 32'hFFFF;
    u_ahb.clear();
    u_ahb.add(1'b0, 2'd2, 1'b1, LAMBDA, 3'd2, ~value, 3);
    u_ahb.add(1'b1, 2'd2, 1'b1, LAMBDA, 3'd2, value, 0);
    u_ahb.add(1'b0, 2'd2, 1'b1, LAMBDA, 3'd2, ~value, 2);
    u_ahb.add(1'b1, 2'd2, 1'b0, LAMBDA, 3'd2, '0, 0);
    u_ahb.add(1'b0, 2'd2, 1'b1, LAMBDA, 3'd2, ~value, 0);
    u_ahb.add(1'b1, 2'd2, 1'b0, LAMBDA, 3'd2, '0, 0);
    u_ahb.run();
    if (u_ahb.op_error[1] || u_ahb.op_rdata[3] !== value || u_ahb.op_rdata[5] !== value)
      bench_fail($sformatf("LAMBDA reads 0x%08h and 0x%08h around transfers to another slave, expected 0x%08h",
                           u_ahb.op_rdata[3], u_ahb.op_rdata[5], value));
    $display("ahb: register map, reserved bits, %0d ERROR responses, IDLE, BUSY and other-slave transfers match", errors);

    // Resets in each hclk cycle of a snapshot transfer. LAMBDA is first set
    // to a decoy and then back to the case's value, so a lost snapshot shows
    // in the record costs.
    load_case("workload");
    keep_ctus(1);
    apply_case_registers(-1);
    settle();
    start_traffic();
    finish_traffic("one workload CTU");
    lambda = case_register(LAMBDA);

    // A write while the snapshot of the one before is in flight: the CTU
    // must run with the newer value
    for (int step = 0; step < 3; step++) begin
      ahb_write(LAMBDA, lambda ^ 32'h10);
      repeat (step) @(posedge hclk);
      ahb_write(LAMBDA, lambda);
      start_traffic();
      finish_traffic($sformatf("second write %0d hclk cycles after the first", step));
    end

    for (int step = 0; step < SNAPSHOT_STEPS; step++) begin
      for (int kind = 0; kind < 3; kind++) begin
        string label;
        label = $sformatf("%0s reset %0d hclk cycles after a write", kind == 0 ? "core" : (kind == 1 ? "AHB" : "both"),
                          step);
        ahb_write(LAMBDA, lambda ^ 32'h10);
        settle();
        ahb_write(LAMBDA, lambda);
        repeat (step) @(posedge hclk);
        case (kind)
          0: core_reset(0.0);
          1: ahb_reset(0.0);
          default: both_resets();
        endcase
        if (kind == 0) begin
          expect_register(LAMBDA, lambda, '1);
        end else begin
          expect_reset_values(12'hFFF, '0);
          apply_case_registers(-1);
          settle();
        end
        start_traffic();
        finish_traffic(label);
      end
    end

    // AHB reset in mid-CTU: the CTU ends with the old configuration, and the
    // next one waits for RUN
    load_case("workload");
    keep_ctus(2);
    apply_case_registers(-1);
    settle();
    start_traffic();
    repeat (3000) @(posedge core_clk);
    if (u_sink.received != 0)
      bench_fail("records of the first CTU before the AHB reset");
    ahb_reset(0.0);
    expect_reset_values(12'hFFF, '0);
    while (u_sink.received < RECORDS_PER_CTU && core_cycle < 64'd40000 + u_mot.start_cycle)
      @(posedge core_clk);
    repeat (3000) @(posedge core_clk);
    if (u_sink.received != RECORDS_PER_CTU)
      bench_fail($sformatf("%0d records after an AHB reset in the first CTU, expected its 21 and no more while RUN is 0",
                           u_sink.received));
    apply_case_registers(-1);
    finish_traffic("two CTUs with an AHB reset in the first");
  endtask

  // STATUS lags the core by up to six hclk and four core_clk cycles. One
  // more of each covers the read's own data phase and the header's edge.
  function automatic real status_lag();
    return 7.0 * HCLK_PERIOD + 5.0 * core_period;
  endfunction

  localparam int STATUS_PACE = 30;
  localparam int STATUS_RESETS = 8;
  localparam int STATUS_READS = 4;

  // BUSY in every STATUS read from the CTU header to the last record, with
  // the motion words paced and the source words held back until the motion
  // words are all in
  task automatic status_over_ctu();
    logic [31:0] value;
    logic [63:0] start;
    bit over;
    int reads;
    int early_reads;

    load_case("workload");
    keep_ctus(1);
    apply_case_registers(-1);
    settle();
    expect_status(STATUS_CONFIG_PENDING, STATUS_CONFIG_PENDING | STATUS_BUSY, "before the CTU header");

    u_mot.mode = PACED;
    u_mot.interval = STATUS_PACE;
    u_sink.restart();
    u_mot.restart();
    u_src.restart();
    u_mot.enabled = 1'b1;
    start = core_cycle;
    while (u_mot.transfers == 0 && core_cycle - start < 1000)
      @(posedge core_clk);
    if (u_mot.transfers == 0)
      bench_fail("CTU header not taken within 1000 cycles");

    over = 1'b0;
    reads = 0;
    early_reads = 0;
    fork
      begin
        while (u_mot.next < u_mot.count && core_cycle - start < 2 * STATUS_PACE * MOTION_WORDS_PER_CTU)
          @(posedge core_clk);
        repeat (100) @(posedge core_clk);
        u_src.enabled = 1'b1;
        while (u_sink.received < case_records && core_cycle - start < 2 * STATUS_PACE * MOTION_WORDS_PER_CTU + 40000)
          @(posedge core_clk);
        over = 1'b1;
      end
      begin
        #(status_lag());
        while (!over) begin
          ahb_read(STATUS, value);
          if (over)
            break;
          if (!(value & STATUS_BUSY))
            bench_fail($sformatf("STATUS reads 0x%08h, BUSY 0, with %0d of %0d motion words, %0d of %0d source words and %0d of %0d records through",
                                 value, u_mot.next, u_mot.count, u_src.next, u_src.count, u_sink.received, case_records));
          reads++;
          if (u_mot.next >= 20 && u_mot.next < u_mot.count)
            early_reads++;
        end
      end
    join
    if (early_reads == 0)
      bench_fail("no STATUS read between the 20th and the last motion word");
    finish_traffic($sformatf("one CTU, motion words every %0d cycles, source words after them", STATUS_PACE));
    u_mot.mode = FULL_RATE;
    $display("status: BUSY in %0d reads from the header to the last record, %0d of them while motion words arrive",
             reads, early_reads);
    settle();
    expect_status(ctus_done, 32'h0007FFFF, "after the CTU");
  endtask

  // AHB resets alone with the core idle, at varied phases against the core's
  // status transfers, each followed by STATUS reads from the first address
  // phase on
  task automatic status_over_ahb_resets();
    logic [31:0] want;
    want = ctus_done;
    for (int round = 0; round < STATUS_RESETS; round++) begin
      repeat ($urandom_range(17, 0)) @(posedge core_clk);
      ahb_reset(0.0);
      u_ahb.clear();
      for (int i = 0; i < STATUS_READS; i++)
        u_ahb.add(1'b1, 2'd2, 1'b0, STATUS, 3'd2, '0, 0);
      u_ahb.run(1'b1);
      for (int i = 0; i < STATUS_READS; i++)
        if (u_ahb.op_error[i] || (u_ahb.op_rdata[i] & 32'h0005FFFF) !== want)
          bench_fail($sformatf("STATUS read %0d after AHB reset %0d reads 0x%08h (%0s), expected CTU_COUNT %0d, BUSY 0 and CORE_RESET 0",
                               i, round, u_ahb.op_rdata[i], u_ahb.op_error[i] ? "ERROR" : "OKAY", want));
    end
    $display("status: CTU_COUNT %0d kept over %0d AHB resets, %0d reads each from the first address phase", want,
             STATUS_RESETS, STATUS_READS);
  endtask

  task automatic run_status();
    start_bench(1'b0);
    status_over_ctu();
    status_over_ahb_resets();

    // a second CTU after the resets, with the configuration written again
    apply_case_registers(-1);
    settle();
    start_traffic();
    finish_traffic("a second CTU after AHB resets");
    settle();
    expect_status(ctus_done, 32'h0007FFFF, "after the second CTU");
    status_over_ahb_resets();
  endtask

  task automatic run_reset();
    int resets;
    start_bench(1'b0);

    // Test mode: the port gates pass core_rst_n straight through, and the core reset still takes three edges
    scan_mode = 1'b1;
    core_reset(0.0);
    repeat (4) @(posedge core_clk);
    scan_mode = 1'b0;
    core_reset(0.0);
    repeat (4) @(posedge core_clk);

    load_case("temporal");
    apply_case_registers(1);
    settle();
    start_traffic();

    // Core resets in mid-traffic: in the first CTU, in the second CTU, just
    // after a release, and while a CTU's records go out. The neighbor models
    // restart with the core and offer their first words in the first cycle
    // after release.
    resets = 0;
    for (int i = 0; i < 4; i++) begin
      logic [63:0] start;
      start = core_cycle;
      case (i)
        0: repeat ($urandom_range(3000, 300)) @(posedge core_clk);
        2: repeat ($urandom_range(40, 2)) @(posedge core_clk);
        default: begin
          while (u_sink.received < (i == 1 ? RECORDS_PER_CTU : 1) && core_cycle - start < 40000 * case_ctus)
            @(posedge core_clk);
          if (u_sink.received == 0)
            bench_fail($sformatf("watchdog: no record before core reset %0d", i));
          repeat (i == 1 ? $urandom_range(4000, 1) : $urandom_range(12, 0)) @(posedge core_clk);
        end
      endcase
      $display("core reset %0d at cycle %0d, %0d records in", i, core_cycle, u_sink.received);
      if (i == 1) begin
        fork
          core_reset(150.0);
          begin
            repeat (30) @(posedge hclk);
            expect_status(STATUS_CORE_RESET, STATUS_CORE_RESET, "in core reset");
          end
        join
        settle();
        expect_status(32'h0, 32'h0004FFFF, "shortly after core reset");
      end else begin
        core_reset(0.0);
      end
      resets++;
    end
    finish_traffic($sformatf("temporal after %0d core resets", resets));
    settle();
    expect_status(case_ctus, 32'h0005FFFF, "after the last core reset");
    $display("pass-through: %0d beats checked, %0d offered in the first cycle after a core reset", u_recon.beats,
             u_recon.beats_after_release);
  endtask

  // global watchdog, far beyond any run's own limits
  initial begin
    #(4_000_000.0);
    bench_fail("watchdog: run not finished after 4 ms of simulated time");
  end

  initial begin
    if (!$value$plusargs("test=%s", test_name))
      test_name = "workload";
    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    $display("test %s, seed %0d, core_clk period %0.3f ns", test_name, seed, core_period);
    case (test_name)
      "workload":  run_workload();
      "stalls":    run_stalls();
      "edges":     run_cases('{"edges"}, 1, 1'b0);
      "narrow":    run_cases('{"narrow1", "narrow2", "narrow3", "corner", "corner1", "corner2", "corner3"}, 1, 1'b0);
      "partition": run_cases('{"partition", "split32"}, 1, 1'b0);
      "temporal":  run_temporal();
      "subpart":   run_cases('{"subpart"}, 1, 1'b1);
      "combined":  run_cases('{"combined"}, 1, 1'b0);
      "ahb":       run_ahb();
      "reset":     run_reset();
      "latency":   run_latency();
      "status":    run_status();
      default:     bench_fail({"unknown test ", test_name});
    endcase
    bench_pass();
  end

endmodule
