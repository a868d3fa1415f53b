// Unit test of mce_ahb: register map, errors, reset values, and the crossings around both resets
module ahb_tb;

  import mce_pkg::*;

  // clocks and resets
  logic core_clk = 1'b0;
  logic hclk = 1'b0;
  logic core_rst_n = 1'b0;
  logic ahb_hresetn = 1'b0;

  always #0.347 core_clk = ~core_clk;
  always #1.0 hclk = ~hclk;

  // AHB master side
  logic        hsel = 1'b0;
  logic [11:0] haddr = '0;
  logic [1:0]  htrans = 2'b00;
  logic        hwrite = 1'b0;
  logic [2:0]  hsize = 3'b010;
  logic [31:0] hwdata = '0;
  logic        hreadyout;
  logic        hready;
  logic        other_slave_waits = 1'b0;
  logic [31:0] hrdata;
  logic        hresp;

  // core side
  logic    core_reset_n;
  config_t cfg;
  logic    cfg_valid;
  logic    cfg_pending;
  logic    cfg_take = 1'b0;
  status_t status = '0;

  assign hready = hreadyout & ~other_slave_waits;

  mce_reset_sync #(.ASYNC_ASSERT(1'b0)) u_core_reset (
    .clk         (core_clk),
    .reset_n_in  (core_rst_n),
    .scan_mode   (1'b0),
    .reset_n_out (core_reset_n)
  );

  mce_ahb dut (
    .hclk          (hclk),
    .ahb_hresetn   (ahb_hresetn),
    .ahb_hsel      (hsel),
    .ahb_haddr     (haddr),
    .ahb_htrans    (htrans),
    .ahb_hwrite    (hwrite),
    .ahb_hsize     (hsize),
    .ahb_hwdata    (hwdata),
    .ahb_hready    (hready),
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

  int errors = 0;

  task automatic fail(input string what);
    $display("FAIL %s", what);
    errors++;
  endtask

  // register model
  localparam int REGISTERS = 13;
  logic [11:0] offsets [REGISTERS] = '{12'h000, 12'h004, 12'h008, 12'h00C, 12'h010, 12'h020, 12'h024,
                                       12'h028, 12'h02C, 12'h030, 12'h034, 12'h038, 12'h03C};
  logic [31:0] masks [REGISTERS] = '{32'h0000003F, 32'h0000FFFF, 32'h0000FFFF, 32'h1FFF1FFF,
                                     32'h00000077, 32'hFFFFFFFF, 32'hFFFFFFFF, 32'hFFFFFFFF,
                                     32'hFFFFFFFF, 32'h77777777, 32'h77777777, 32'h77777777,
                                     32'h77777777};
  logic [31:0] resets [REGISTERS] = '{32'h0, 32'h0, 32'h0, 32'h08700F00, 32'h0, 32'h0, 32'h0, 32'h0,
                                      32'h0, 32'h76543210, 32'h76543210, 32'h76543210, 32'h76543210};
  logic [31:0] model [REGISTERS];

  function automatic config_t expected_config();
    config_t c;
    c.run               = model[0][0];
    c.et_enable         = model[0][1];
    c.tmvp_enable       = model[0][2];
    c.slice_b           = model[0][3];
    c.col_from_l0       = model[0][4];
    c.no_backward       = model[0][5];
    c.lambda            = model[1][15:0];
    c.skip_bias         = model[2][15:0];
    // the snapshot carries the picture size in 16-pixel units
    c.pic_width         = {model[3][12:4], 4'h0};
    c.pic_height        = {model[3][28:20], 4'h0};
    c.num_ref_l0_minus1 = model[4][2:0];
    c.num_ref_l1_minus1 = model[4][6:4];
    c.poc_l0            = {model[6], model[5]};
    c.poc_l1            = {model[8], model[7]};
    for (int i = 0; i < 8; i++) begin
      c.map_l0[3*i +: 3]      = model[9][4*i +: 3];
      c.map_l0[3*(i+8) +: 3]  = model[10][4*i +: 3];
      c.map_l1[3*i +: 3]      = model[11][4*i +: 3];
      c.map_l1[3*(i+8) +: 3]  = model[12][4*i +: 3];
    end
    return c;
  endfunction

  // one transfer; the data phase response is sampled before each rising edge
  task automatic transfer(input logic write, input logic [11:0] address, input logic [2:0] size,
                          input logic [31:0] data, output logic [31:0] read_data,
                          output logic error);
    int waits;
    hsel   = 1'b1;
    htrans = 2'b10;
    hwrite = write;
    haddr  = address;
    hsize  = size;
    @(posedge hclk);
    #0.1;
    hsel   = 1'b0;
    htrans = 2'b00;
    hwdata = data;
    error  = 1'b0;
    waits  = 0;
    forever begin
      @(negedge hclk);
      if (hresp)
        error = 1'b1;
      if (hreadyout) begin
        if (error && !hresp)
          fail($sformatf("second cycle of the error at 0x%03h answered OKAY", address));
        read_data = hrdata;
        break;
      end
      waits++;
    end
    if (error && (waits != 1))
      fail($sformatf("error response at 0x%03h took %0d wait cycles", address, waits));
    if (!error && (waits != 0))
      fail($sformatf("OKAY response at 0x%03h took %0d wait cycles", address, waits));
    @(posedge hclk);
    #0.1;
  endtask

  task automatic write_register(input int index, input logic [31:0] data);
    logic [31:0] unused;
    logic error;
    transfer(1'b1, offsets[index], 3'b010, data, unused, error);
    if (error)
      fail($sformatf("write to 0x%03h answered ERROR", offsets[index]));
    model[index] = data & masks[index];
  endtask

  task automatic check_register(input int index);
    logic [31:0] value;
    logic error;
    transfer(1'b0, offsets[index], 3'b010, 32'h0, value, error);
    if (error || (value !== model[index]))
      fail($sformatf("read 0x%03h gave %08h (error %0b), expected %08h", offsets[index], value, error,
                     model[index]));
  endtask

  task automatic read_status(output logic [31:0] value);
    logic error;
    transfer(1'b0, 12'h100, 3'b010, 32'h0, value, error);
    if (error)
      fail("STATUS read answered ERROR");
  endtask

  task automatic expect_error(input logic write, input logic [11:0] address, input logic [2:0] size);
    logic [31:0] unused;
    logic error;
    transfer(write, address, size, 32'hFFFFFFFF, unused, error);
    if (!error)
      fail($sformatf("%s at 0x%03h size %0d answered OKAY", write ? "write" : "read", address, size));
  endtask

  // the core takes the newest snapshot and compares it with the registers
  task automatic take_and_check(input string when);
    int cycles;
    cycles = 0;
    while (!cfg_pending && cycles < 200) begin
      @(posedge core_clk);
      #0.05;
      cycles++;
    end
    if (!cfg_pending) begin
      fail($sformatf("%s: no snapshot arrived", when));
      return;
    end
    if (!cfg_valid)
      fail($sformatf("%s: cfg_valid low with a snapshot pending", when));
    // let any transfer still marked or in flight land first
    repeat (40) @(posedge core_clk);
    #0.05;
    cfg_take = 1'b1;
    @(posedge core_clk);
    #0.05;
    cfg_take = 1'b0;
    if (!cfg_valid)
      fail($sformatf("%s: cfg_valid low after a snapshot arrived", when));
    if (cfg_pending)
      fail($sformatf("%s: cfg_pending still high after the take", when));
    if (cfg !== expected_config())
      fail($sformatf("%s: active configuration differs from the registers", when));
    // STATUS lags the take by the synchronizer
    repeat (4) @(posedge hclk);
    #0.1;
  endtask

  task automatic core_reset_pulse(input int core_cycles);
    core_rst_n = 1'b0;
    repeat (core_cycles) @(posedge core_clk);
    #0.05;
    core_rst_n = 1'b1;
  endtask

  task automatic ahb_reset_pulse(input int hclk_cycles);
    @(posedge hclk);
    #0.1;
    ahb_hresetn = 1'b0;
    repeat (hclk_cycles) @(posedge hclk);
    #0.1;
    ahb_hresetn = 1'b1;
    for (int i = 0; i < REGISTERS; i++)
      model[i] = resets[i];
  endtask

  logic [31:0] value;
  logic        error;

  initial begin
    for (int i = 0; i < REGISTERS; i++)
      model[i] = resets[i];

    // both resets, AHB released first, core held
    repeat (8) @(posedge hclk);
    #0.1;
    ahb_hresetn = 1'b1;
    repeat (4) @(posedge hclk);
    #0.1;

    // reset values, STATUS with the core in reset
    if (hreadyout !== 1'b1 || hresp !== 1'b0)
      fail("slave not ready with OKAY after reset");
    for (int i = 0; i < REGISTERS; i++)
      check_register(i);
    read_status(value);
    if (value !== 32'h00040000)
      fail($sformatf("STATUS with the core in reset reads %08h", value));
    if (cfg_pending || cfg_valid)
      fail("core side not idle in reset");

    // core leaves reset and gets the reset values
    core_rst_n = 1'b1;
    take_and_check("first snapshot");
    read_status(value);
    if (value !== 32'h00000000)
      fail($sformatf("STATUS after the first take reads %08h", value));

    // register map with all ones, then a pattern, read back through forwarding
    for (int i = 0; i < REGISTERS; i++) begin
      write_register(i, 32'hFFFFFFFF);
      check_register(i);
    end
    for (int i = 0; i < REGISTERS; i++)
      write_register(i, 32'h13579BDF ^ (32'h01010101 * i));
    for (int i = 0; i < REGISTERS; i++)
      check_register(i);
    take_and_check("after the register map");

    // errors, each leaving the registers unchanged
    expect_error(1'b1, 12'h014, 3'b010);
    expect_error(1'b0, 12'h01C, 3'b010);
    expect_error(1'b1, 12'h040, 3'b010);
    expect_error(1'b1, 12'h104, 3'b010);
    expect_error(1'b1, 12'hFFC, 3'b010);
    expect_error(1'b1, 12'h005, 3'b010);
    expect_error(1'b0, 12'h002, 3'b010);
    expect_error(1'b1, 12'h004, 3'b000);
    expect_error(1'b1, 12'h004, 3'b001);
    expect_error(1'b0, 12'h004, 3'b011);
    expect_error(1'b1, 12'h100, 3'b010);
    for (int i = 0; i < REGISTERS; i++)
      check_register(i);
    read_status(value);
    if (value[17])
      fail("CONFIG_PENDING set after writes that ended in ERROR");

    // IDLE and BUSY get OKAY at once
    hsel   = 1'b1;
    htrans = 2'b01;
    hwrite = 1'b1;
    haddr  = 12'h004;
    @(posedge hclk);
    #0.1;
    htrans = 2'b00;
    @(posedge hclk);
    #0.1;
    hsel = 1'b0;
    if (hreadyout !== 1'b1 || hresp !== 1'b0)
      fail("IDLE or BUSY not answered OKAY with no wait");
    check_register(1);

    // a selected transfer with hready low is not taken
    hsel   = 1'b1;
    htrans = 2'b10;
    hwrite = 1'b1;
    haddr  = 12'h004;
    other_slave_waits = 1'b1;
    @(posedge hclk);
    #0.1;
    hwdata = 32'h0000AAAA;
    hsel   = 1'b0;
    htrans = 2'b00;
    @(posedge hclk);
    #0.1;
    other_slave_waits = 1'b0;
    check_register(1);

    // write then read of the same register back to back
    for (int i = 0; i < REGISTERS; i++) begin
      hsel   = 1'b1;
      htrans = 2'b10;
      hwrite = 1'b1;
      haddr  = offsets[i];
      @(posedge hclk);
      #0.1;
      hwdata = 32'hDEAD1234 ^ (32'h11111111 * i);
      hwrite = 1'b0;
      model[i] = hwdata & masks[i];
      @(posedge hclk);
      #0.1;
      hsel   = 1'b0;
      htrans = 2'b00;
      @(negedge hclk);
      if (hrdata !== model[i])
        fail($sformatf("read of 0x%03h right after a write returned %08h", offsets[i], hrdata));
      @(posedge hclk);
      #0.1;
    end

    // two writes before the next take: the newest values count
    write_register(1, 32'h00000111);
    write_register(1, 32'h00000222);
    take_and_check("two writes");

    // a write while a snapshot waits for the take: the core drops it and takes the newer one
    write_register(2, 32'h00000333);
    repeat (30) @(posedge core_clk);
    if (!cfg_pending || !cfg_valid)
      fail("snapshot not waiting before the second write");
    write_register(2, 32'h00000444);
    repeat (30) @(posedge core_clk);
    take_and_check("write over a waiting snapshot");

    // writes to both halves of the snapshot, one hclk cycle apart
    for (int gap = 0; gap < 8; gap++) begin
      write_register(1, 32'h00000500 + gap);
      repeat (gap) @(posedge hclk);
      #0.1;
      write_register(5, 32'h05050505 * (gap + 1));
      take_and_check($sformatf("lambda and POC %0d cycles apart", gap));
    end

    // The core takes the first snapshot that arrives after LAMBDA and then POC change; one with the
    // new POC and the old LAMBDA never existed in the registers.
    for (int gap = 0; gap < 8; gap++) begin
      write_register(0, 32'h00000000);
      write_register(1, 32'h00000600 + gap);
      repeat (gap) @(posedge hclk);
      #0.1;
      write_register(5, 32'h06060606 + gap);
      while (!cfg_pending) begin
        @(posedge core_clk);
        #0.05;
      end
      cfg_take = 1'b1;
      @(posedge core_clk);
      #0.05;
      cfg_take = 1'b0;
      if (cfg.poc_l0[31:0] == 32'h06060606 + gap && cfg.lambda != 16'h0600 + gap)
        fail($sformatf("snapshot with POC and LAMBDA from different writes, %0d cycles apart", gap));
      repeat (60) @(posedge core_clk);
      #0.05;
      if (cfg_pending)
        take_and_check($sformatf("LAMBDA then POC %0d cycles apart", gap));
      else if (cfg !== expected_config())
        fail($sformatf("LAMBDA then POC %0d cycles apart: newest snapshot not taken", gap));
    end

    // status crossing and CONFIG_PENDING
    status.ctu_count = 16'hBEEF;
    status.busy      = 1'b1;
    repeat (20) @(posedge hclk);
    read_status(value);
    if (value !== 32'h0001BEEF)
      fail($sformatf("STATUS reads %08h, expected 0001BEEF", value));
    // CONFIG_PENDING holds from the write through the transfer until the take
    write_register(0, 32'h00000001);
    for (int i = 0; i < 12; i++) begin
      read_status(value);
      if (!value[17])
        fail($sformatf("CONFIG_PENDING clear %0d reads after a write", i));
    end
    take_and_check("run bit");
    repeat (10) @(posedge hclk);
    read_status(value);
    if (value[17])
      fail("CONFIG_PENDING set after the take");

    // a write in the first address phase after an AHB reset
    @(posedge hclk);
    #0.1;
    ahb_hresetn = 1'b0;
    repeat (3) @(posedge hclk);
    #0.1;
    ahb_hresetn = 1'b1;
    for (int i = 0; i < REGISTERS; i++)
      model[i] = resets[i];
    write_register(4, 32'h00000053);
    check_register(4);
    check_register(1);
    take_and_check("write after an AHB reset");

    // core reset at every core cycle of a snapshot transfer
    for (int offset = 0; offset < 14; offset++) begin
      write_register(1, 32'h00000100 + offset);
      repeat (offset) @(posedge core_clk);
      #0.05;
      core_reset_pulse(16);
      if (cfg_valid)
        fail($sformatf("core reset at +%0d: cfg_valid high after the reset", offset));
      take_and_check($sformatf("core reset at +%0d", offset));
      read_status(value);
      if (value[18] || (value[15:0] !== 16'hBEEF))
        fail($sformatf("core reset at +%0d: STATUS reads %08h", offset, value));
    end

    // STATUS in a core reset
    core_rst_n = 1'b0;
    repeat (12) @(posedge hclk);
    read_status(value);
    if (value !== 32'h00040000)
      fail($sformatf("STATUS in a core reset reads %08h", value));
    core_rst_n = 1'b1;
    take_and_check("after the STATUS check");

    // AHB reset at every hclk cycle of a snapshot transfer
    for (int offset = 0; offset < 6; offset++) begin
      write_register(2, 32'h00000200 + offset);
      repeat (offset) @(posedge hclk);
      ahb_reset_pulse(3);
      repeat (4) @(posedge core_clk);
      if (cfg_valid)
        fail($sformatf("AHB reset at +%0d: cfg_valid still high", offset));
      take_and_check($sformatf("AHB reset at +%0d", offset));
    end

    // AHB reset with an untaken snapshot waiting at the core
    write_register(1, 32'h00000777);
    repeat (20) @(posedge hclk);
    if (!cfg_pending)
      fail("snapshot not waiting before the AHB reset");
    ahb_reset_pulse(3);
    take_and_check("AHB reset over a waiting snapshot");

    // both resets together
    write_register(1, 32'h00000999);
    @(posedge hclk);
    #0.1;
    core_rst_n  = 1'b0;
    ahb_hresetn = 1'b0;
    repeat (6) @(posedge hclk);
    #0.1;
    core_rst_n  = 1'b1;
    ahb_hresetn = 1'b1;
    for (int i = 0; i < REGISTERS; i++)
      model[i] = resets[i];
    take_and_check("both resets");

    if (errors == 0)
      $display("PASS ahb_tb");
    else
      $display("FAIL ahb_tb with %0d errors", errors);
    $finish;
  end

  initial begin
    #200000;
    $display("FAIL ahb_tb watchdog");
    $finish;
  end

endmodule
