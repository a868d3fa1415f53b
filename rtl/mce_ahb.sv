// AHB-Lite register slave with the configuration and status crossings
//
// A write, an AHB reset or a core reset marks the configuration, and the hclk side sends a snapshot
// in two transfers, each a copy into the holding register and a request toggle. The first carries
// LAMBDA and SKIP_BIAS into a small core register, and the second the rest, which stays in the
// holding register until the core makes it active at a CTU start or drops it for a newer one.
// Status comes back in one core buffer behind a toggle, and hclk copies it into its own register,
// so that STATUS reads come from hclk flops.
module mce_ahb (
  // AHB-Lite slave
  input  logic                 hclk,
  input  logic                 ahb_hresetn,
  input  logic                 ahb_hsel,
  input  logic [11:0]          ahb_haddr,
  input  logic [1:0]           ahb_htrans,
  input  logic                 ahb_hwrite,
  input  logic [2:0]           ahb_hsize,
  input  logic [31:0]          ahb_hwdata,
  input  logic                 ahb_hready,
  output logic                 ahb_hreadyout,
  output logic [31:0]          ahb_hrdata,
  output logic                 ahb_hresp,

  // core side
  input  logic                 core_clk,
  input  logic                 core_reset_n,
  output mce_pkg::config_t     cfg,
  output logic                 cfg_valid,
  output logic                 cfg_pending,
  input  logic                 cfg_take,
  input  mce_pkg::status_t     status
);

  import mce_pkg::*;

  // register indices
  localparam logic [3:0] REG_CTRL      = 4'd0;
  localparam logic [3:0] REG_LAMBDA    = 4'd1;
  localparam logic [3:0] REG_SKIP_BIAS = 4'd2;
  localparam logic [3:0] REG_PIC_SIZE  = 4'd3;
  localparam logic [3:0] REG_NUM_REF   = 4'd4;
  localparam logic [3:0] REG_POC_L0_LO = 4'd5;
  localparam logic [3:0] REG_POC_L0_HI = 4'd6;
  localparam logic [3:0] REG_POC_L1_LO = 4'd7;
  localparam logic [3:0] REG_POC_L1_HI = 4'd8;
  localparam logic [3:0] REG_MAP_L0_LO = 4'd9;
  localparam logic [3:0] REG_MAP_L0_HI = 4'd10;
  localparam logic [3:0] REG_MAP_L1_LO = 4'd11;
  localparam logic [3:0] REG_MAP_L1_HI = 4'd12;
  localparam logic [3:0] PHASE_ERROR   = 4'd13;
  localparam logic [3:0] PHASE_IDLE    = 4'd14;
  localparam logic [3:0] REG_STATUS    = 4'd15;

  localparam logic [23:0] MAP_IDENTITY = 24'o76543210;

  // The snapshot carries the picture size in 16-pixel units, since pictures are multiples of 16.
  // LAMBDA and SKIP_BIAS go ahead of it in the low bits of the holding register.
  typedef struct packed {
    logic [5:0]  ctrl;
    logic [8:0]  pic_width16;
    logic [8:0]  pic_height16;
    logic [2:0]  num_ref_l0_minus1;
    logic [2:0]  num_ref_l1_minus1;
    logic [63:0] poc_l0;
    logic [63:0] poc_l1;
    logic [47:0] map_l0;
    logic [47:0] map_l1;
  } snapshot_t;

  typedef struct packed {
    logic [15:0] lambda;
    logic [15:0] skip_bias;
  } first_t;

  // flops that the other side reads
  logic      request_q;
  logic      second_q;
  logic      withdraw_q;
  logic      ack_q;
  logic      status_request_q;
  snapshot_t config_hold_q;
  status_t   status_hold_q;

  // ---------------------------------------------------------------------------------------------
  // hclk side
  // ---------------------------------------------------------------------------------------------

  // address decode
  logic [3:0] address_index;
  logic       address_hit;

  always_comb begin
    address_hit   = 1'b1;
    address_index = REG_STATUS;
    case (ahb_haddr[11:2])
      10'h000: address_index = REG_CTRL;
      10'h001: address_index = REG_LAMBDA;
      10'h002: address_index = REG_SKIP_BIAS;
      10'h003: address_index = REG_PIC_SIZE;
      10'h004: address_index = REG_NUM_REF;
      10'h008: address_index = REG_POC_L0_LO;
      10'h009: address_index = REG_POC_L0_HI;
      10'h00A: address_index = REG_POC_L1_LO;
      10'h00B: address_index = REG_POC_L1_HI;
      10'h00C: address_index = REG_MAP_L0_LO;
      10'h00D: address_index = REG_MAP_L0_HI;
      10'h00E: address_index = REG_MAP_L1_LO;
      10'h00F: address_index = REG_MAP_L1_HI;
      10'h040: address_index = REG_STATUS;
      default: address_hit = 1'b0;
    endcase
  end

  logic access;
  logic access_error;
  logic access_write;

  assign access       = ahb_hsel & ahb_hready & ahb_htrans[1];
  assign access_error = access & (~address_hit
                                  | (ahb_haddr[1:0] != 2'b00)
                                  | (ahb_hsize != 3'b010)
                                  | (ahb_hwrite & (address_index == REG_STATUS)));
  assign access_write = access & ~access_error & ahb_hwrite;

  // Data phase: the register index of the transfer, or an idle or error code. An error holds its
  // code through both of its cycles, and hresp is that code.
  logic       write_phase_q;
  logic [3:0] phase_index_q;
  logic       hreadyout_q;

  always_ff @(posedge hclk) begin
    if (!ahb_hresetn) begin
      write_phase_q <= 1'b0;
      phase_index_q <= PHASE_IDLE;
      hreadyout_q   <= 1'b1;
    end else begin
      write_phase_q <= access_write;
      hreadyout_q   <= ~access_error;
      if (!hreadyout_q || access_error)
        phase_index_q <= PHASE_ERROR;
      else if (access)
        phase_index_q <= address_index;
      else
        phase_index_q <= PHASE_IDLE;
    end
  end

  logic [12:0] write_enable;

  always_comb begin
    for (int i = 0; i < 13; i++)
      write_enable[i] = write_phase_q & (phase_index_q == 4'(i));
  end

  // registers, with the value they take at this edge
  logic [5:0]  ctrl_q;
  logic [15:0] lambda_q;
  logic [15:0] skip_bias_q;
  logic [12:0] pic_width_q;
  logic [12:0] pic_height_q;
  logic [2:0]  num_ref_l0_q;
  logic [2:0]  num_ref_l1_q;
  logic [31:0] poc_q [4];
  logic [23:0] map_q [4];

  logic [5:0]  ctrl_d;
  logic [15:0] lambda_d;
  logic [15:0] skip_bias_d;
  logic [12:0] pic_width_d;
  logic [12:0] pic_height_d;
  logic [2:0]  num_ref_l0_d;
  logic [2:0]  num_ref_l1_d;
  logic [31:0] poc_d [4];
  logic [23:0] map_d [4];

  // MAP registers keep three bits of each nibble
  function automatic logic [23:0] map_pack(input logic [31:0] word);
    logic [23:0] packed_map;
    for (int i = 0; i < 8; i++)
      packed_map[3*i +: 3] = word[4*i +: 3];
    return packed_map;
  endfunction

  function automatic logic [31:0] map_unpack(input logic [23:0] packed_map);
    logic [31:0] word;
    word = '0;
    for (int i = 0; i < 8; i++)
      word[4*i +: 3] = packed_map[3*i +: 3];
    return word;
  endfunction

  always_comb begin
    ctrl_d       = write_enable[REG_CTRL]      ? ahb_hwdata[5:0]   : ctrl_q;
    lambda_d     = write_enable[REG_LAMBDA]    ? ahb_hwdata[15:0]  : lambda_q;
    skip_bias_d  = write_enable[REG_SKIP_BIAS] ? ahb_hwdata[15:0]  : skip_bias_q;
    pic_width_d  = write_enable[REG_PIC_SIZE]  ? ahb_hwdata[12:0]  : pic_width_q;
    pic_height_d = write_enable[REG_PIC_SIZE]  ? ahb_hwdata[28:16] : pic_height_q;
    num_ref_l0_d = write_enable[REG_NUM_REF]   ? ahb_hwdata[2:0]   : num_ref_l0_q;
    num_ref_l1_d = write_enable[REG_NUM_REF]   ? ahb_hwdata[6:4]   : num_ref_l1_q;
    for (int i = 0; i < 4; i++) begin
      poc_d[i] = write_enable[REG_POC_L0_LO + 4'(i)] ? ahb_hwdata : poc_q[i];
      map_d[i] = write_enable[REG_MAP_L0_LO + 4'(i)] ? map_pack(ahb_hwdata) : map_q[i];
    end
  end

  always_ff @(posedge hclk) begin
    if (!ahb_hresetn) begin
      ctrl_q       <= '0;
      lambda_q     <= '0;
      skip_bias_q  <= '0;
      pic_width_q  <= 13'd3840;
      pic_height_q <= 13'd2160;
      num_ref_l0_q <= '0;
      num_ref_l1_q <= '0;
      for (int i = 0; i < 4; i++) begin
        poc_q[i] <= '0;
        map_q[i] <= MAP_IDENTITY;
      end
    end else begin
      ctrl_q       <= ctrl_d;
      lambda_q     <= lambda_d;
      skip_bias_q  <= skip_bias_d;
      pic_width_q  <= pic_width_d;
      pic_height_q <= pic_height_d;
      num_ref_l0_q <= num_ref_l0_d;
      num_ref_l1_q <= num_ref_l1_d;
      for (int i = 0; i < 4; i++) begin
        poc_q[i] <= poc_d[i];
        map_q[i] <= map_d[i];
      end
    end
  end

  // core state seen on hclk, and the AHB reset a cycle late, which the core synchronizes
  logic core_reset_n_hclk;
  logic core_in_reset;
  logic ahb_reset_n_q;

  mce_sync u_core_reset_to_hclk (
    .clk (hclk),
    .d   (core_reset_n),
    .q   (core_reset_n_hclk)
  );

  assign core_in_reset = ~core_reset_n_hclk;

  // Status receiver. The core writes its buffer and toggles the request, and leaves the buffer
  // alone until the acknowledge has come back, so it is stable here while the toggle is new.
  // While ahb_reset_n_q is low the acknowledge clears and no buffer is taken. The core clears its
  // request within three core_clk periods of ahb_reset_n_q falling, and the first sample that the
  // acknowledge takes after the reset comes at least two hclk periods after that fall, which is
  // longer at any hclk up to 500 MHz. Once ahb_reset_n_q rises, both ends of the handshake stand at
  // 0 and no toggle from before the reset is on its way.
  logic    status_request_hclk;
  logic    status_ack_q;
  logic    status_arrived;
  status_t status_q;

  mce_sync u_status_request_to_hclk (
    .clk (hclk),
    .d   (status_request_q),
    .q   (status_request_hclk)
  );

  assign status_arrived = ahb_reset_n_q & (status_request_hclk != status_ack_q);

  always_ff @(posedge hclk) begin
    if (!ahb_reset_n_q)
      status_ack_q <= 1'b0;
    else
      status_ack_q <= status_request_hclk;
  end

  // STATUS reads 0 until a buffer arrives after a core reset, so that a buffer sent before it
  // cannot leave a stale count behind. An AHB reset alone keeps the last buffer taken before it.
  always_ff @(posedge hclk) begin
    if (core_in_reset)
      status_q <= '0;
    else if (status_arrived)
      status_q <= status_hold_q;
  end

  // configuration sender
  logic      ack_hclk;
  logic      marked_q;
  logic      in_flight;
  logic      ready_to_send;
  logic      send_first;
  logic      send_second;
  first_t    first_now;
  snapshot_t config_now;

  mce_sync u_ack_to_hclk (
    .clk (hclk),
    .d   (ack_q),
    .q   (ack_hclk)
  );

  assign first_now.lambda             = lambda_q;
  assign first_now.skip_bias          = skip_bias_q;
  assign config_now.ctrl              = ctrl_q;
  assign config_now.pic_width16       = pic_width_q[12:4];
  assign config_now.pic_height16      = pic_height_q[12:4];
  assign config_now.num_ref_l0_minus1 = num_ref_l0_q;
  assign config_now.num_ref_l1_minus1 = num_ref_l1_q;
  assign config_now.poc_l0            = {poc_q[1], poc_q[0]};
  assign config_now.poc_l1            = {poc_q[3], poc_q[2]};
  assign config_now.map_l0            = {map_q[1], map_q[0]};
  assign config_now.map_l1            = {map_q[3], map_q[2]};

  // AHB reset as the core sees it. The core synchronizer takes it from this flop, so the port
  // stays out of the crossing.
  always_ff @(posedge hclk) begin
    ahb_reset_n_q <= ahb_hresetn;
  end

  // The first transfer clears the mark, and the second follows only if no register has changed
  // since, so both halves come from the same register values. A write in between starts over.
  // An AHB reset leaves the request toggle, second_q and the holding register alone, so a transfer
  // in flight completes with them unchanged. The toggle clears while the core is in reset and only
  // follows it, which gives it a known value from power-up on. After an AHB reset the first send
  // waits until the reset has left ahb_reset_n_q, a cycle ahead of the request, so that the core
  // sees the reset end first.
  assign in_flight     = request_q != ack_hclk;
  assign ready_to_send = ahb_reset_n_q & ~in_flight & ~core_in_reset;
  assign send_first    = ready_to_send & marked_q;
  assign send_second   = ready_to_send & ~marked_q & ~second_q;

  always_ff @(posedge hclk) begin
    if (!ahb_hresetn)
      marked_q <= 1'b1;
    else
      marked_q <= write_phase_q | core_in_reset | (marked_q & ~send_first);
  end

  always_ff @(posedge hclk) begin
    if (core_in_reset)
      request_q <= 1'b0;
    else if (send_first || send_second)
      request_q <= ~request_q;
  end

  always_ff @(posedge hclk) begin
    if (send_first) begin
      second_q                          <= 1'b0;
      config_hold_q[$bits(first_t)-1:0] <= first_now;
    end
    if (send_second) begin
      second_q      <= 1'b1;
      config_hold_q <= config_now;
    end
  end

  // A newer configuration asks the core to drop the snapshot that waits for a CTU start.
  always_ff @(posedge hclk) begin
    withdraw_q <= in_flight & second_q & marked_q;
  end

  // Read data comes from the registers in the data phase, so a write of the previous data phase is
  // already in them.
  logic [31:0] read_value;

  always_comb begin
    read_value = '0;
    if (!write_phase_q) begin
      case (phase_index_q)
        REG_CTRL:      read_value[5:0]  = ctrl_q;
        REG_LAMBDA:    read_value[15:0] = lambda_q;
        REG_SKIP_BIAS: read_value[15:0] = skip_bias_q;
        REG_PIC_SIZE:  read_value       = {3'b000, pic_height_q, 3'b000, pic_width_q};
        REG_NUM_REF:   read_value[6:0]  = {num_ref_l1_q, 1'b0, num_ref_l0_q};
        REG_POC_L0_LO: read_value       = poc_q[0];
        REG_POC_L0_HI: read_value       = poc_q[1];
        REG_POC_L1_LO: read_value       = poc_q[2];
        REG_POC_L1_HI: read_value       = poc_q[3];
        REG_MAP_L0_LO: read_value       = map_unpack(map_q[0]);
        REG_MAP_L0_HI: read_value       = map_unpack(map_q[1]);
        REG_MAP_L1_LO: read_value       = map_unpack(map_q[2]);
        REG_MAP_L1_HI: read_value       = map_unpack(map_q[3]);
        REG_STATUS: begin
          read_value[15:0] = status_q.ctu_count;
          read_value[16]   = status_q.busy;
          read_value[17]   = ~core_in_reset & (marked_q | in_flight | ~second_q);
          read_value[18]   = core_in_reset;
        end
        default: ;
      endcase
    end
  end

  assign ahb_hreadyout = hreadyout_q;
  assign ahb_hresp     = phase_index_q == PHASE_ERROR;
  assign ahb_hrdata    = read_value;

  // ---------------------------------------------------------------------------------------------
  // core_clk side
  // ---------------------------------------------------------------------------------------------

  logic ahb_reset_n_core;
  logic ahb_in_reset;

  mce_sync u_ahb_reset_to_core (
    .clk (core_clk),
    .d   (ahb_reset_n_q),
    .q   (ahb_reset_n_core)
  );

  assign ahb_in_reset = ~ahb_reset_n_core;

  // configuration receiver
  logic      request_core;
  logic      withdraw_core;
  logic      request_seen_q;
  logic      arrived;
  logic      take;
  logic      drop;
  logic      pending_q;
  logic      valid_q;
  first_t    first_q;
  first_t    active_first_q;
  snapshot_t active_config_q;

  mce_sync u_request_to_core (
    .clk (core_clk),
    .d   (request_q),
    .q   (request_core)
  );

  mce_sync u_withdraw_to_core (
    .clk (core_clk),
    .d   (withdraw_q),
    .q   (withdraw_core)
  );

  // The receiver follows the request in every state. The first transfer is acknowledged at once,
  // and the second once the snapshot is taken or dropped, so the holding register stays put while
  // the core may read it. In a core reset the acknowledge clears, and the hclk side clears its
  // request within three hclk periods of the reset's start; a core reset lasts at least five hclk
  // periods, so the request has stood at 0 for two core_clk periods before the reset ends, and no
  // toggle from before the reset arrives or is acknowledged after it.
  assign arrived = request_core != request_seen_q;
  assign take    = cfg_take & pending_q;
  assign drop    = withdraw_core & pending_q & ~cfg_take;

  always_ff @(posedge core_clk) begin
    request_seen_q <= request_core;
    if (!core_reset_n)
      ack_q <= 1'b0;
    else if (!pending_q)
      ack_q <= request_seen_q;
  end

  always_ff @(posedge core_clk) begin
    if (arrived && !second_q)
      first_q <= config_hold_q[$bits(first_t)-1:0];
    if (take) begin
      active_first_q  <= first_q;
      active_config_q <= config_hold_q;
    end
  end

  // A snapshot that arrives in either reset is dropped, because the core must wait for the one
  // that follows the reset. A dropped snapshot also clears cfg_valid, so that the scheduler waits
  // for the newer one.
  always_ff @(posedge core_clk) begin
    if (!core_reset_n || ahb_in_reset) begin
      pending_q <= 1'b0;
      valid_q   <= 1'b0;
    end else begin
      pending_q <= (arrived & second_q) | (pending_q & ~take & ~drop);
      valid_q   <= (arrived & second_q) | (valid_q & ~drop);
    end
  end

  assign cfg.run               = active_config_q.ctrl[0];
  assign cfg.et_enable         = active_config_q.ctrl[1];
  assign cfg.tmvp_enable       = active_config_q.ctrl[2];
  assign cfg.slice_b           = active_config_q.ctrl[3];
  assign cfg.col_from_l0       = active_config_q.ctrl[4];
  assign cfg.no_backward       = active_config_q.ctrl[5];
  assign cfg.lambda            = active_first_q.lambda;
  assign cfg.skip_bias         = active_first_q.skip_bias;
  assign cfg.pic_width         = {active_config_q.pic_width16, 4'h0};
  assign cfg.pic_height        = {active_config_q.pic_height16, 4'h0};
  assign cfg.num_ref_l0_minus1 = active_config_q.num_ref_l0_minus1;
  assign cfg.num_ref_l1_minus1 = active_config_q.num_ref_l1_minus1;
  assign cfg.poc_l0            = active_config_q.poc_l0;
  assign cfg.poc_l1            = active_config_q.poc_l1;
  assign cfg.map_l0            = active_config_q.map_l0;
  assign cfg.map_l1            = active_config_q.map_l1;

  assign cfg_valid   = valid_q;
  assign cfg_pending = pending_q;

  // status sender
  logic status_ack_core;

  mce_sync u_status_ack_to_core (
    .clk (core_clk),
    .d   (status_ack_q),
    .q   (status_ack_core)
  );

  // The buffer is written once hclk has taken the previous one. The request clears while the AHB
  // side is seen in reset, as the acknowledge does on hclk, which gives both a known value from
  // power-up on. The first buffer after an AHB reset goes once the core sees the reset end.
  logic status_send;

  assign status_send = core_reset_n & ~ahb_in_reset & (status_request_q == status_ack_core);

  always_ff @(posedge core_clk) begin
    if (ahb_in_reset)
      status_request_q <= 1'b0;
    else if (status_send)
      status_request_q <= ~status_request_q;
  end

  always_ff @(posedge core_clk) begin
    if (status_send)
      status_hold_q <= status;
  end

endmodule
