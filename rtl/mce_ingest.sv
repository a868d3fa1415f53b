// Motion ingest: decoder motion words into two CTU halves of motion, collocated and residual stores
//
// Words pass through a two-entry queue so that mot_ready can come from a flop, and each store write
// through one more register. Each 8x8 keeps only the H.264 word of its top-left 4x4 block, so the
// motion macro of a half holds 64 raw words, intra macroblocks store zero words, and the 16
// residual costs follow at addresses 64 to 79. When a half becomes the oldest complete one, its
// residuals are read back into registers before ctu_valid rises. Collocated blocks go to u_col_l0
// and u_col_l1 with the half in address bit 7; a control read there takes the macro first and the
// queued write waits. Motion reads return converted words two cycles after the request, using the
// reference map and slice type of the active cfg. Collocated halves are returned as received, in P
// slices too.
module mce_ingest (
  input  logic                      clk,
  input  logic                      reset_n,
  input  logic                      port_reset_n,
  input  mce_pkg::config_t          cfg,

  // decoder motion
  input  logic                      mot_valid,
  output logic                      mot_ready,
  input  logic [127:0]              mot_data,

  // oldest complete CTU
  output logic                      ctu_valid,
  output logic                      ctu_held,      // a CTU header is taken and its half not yet released
  output logic [6:0]                ctu_x,
  output logic [6:0]                ctu_y,
  output logic [15:0][19:0]         residual,
  input  logic                      ctu_release,

  // motion read port
  input  logic                      mot_rd_en,
  input  logic [7:0]                mot_rd_addr,
  output mce_pkg::motion_t          mot_rd_data,

  // collocated read port
  input  logic                      col_rd_en,
  input  logic [4:0]                col_rd_addr,
  output mce_pkg::colocated_half_t  col_rd_l0,
  output mce_pkg::colocated_half_t  col_rd_l1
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

  import mce_pkg::*;

  localparam logic [1:0] KIND_HEADER    = 2'd0;
  localparam logic [1:0] KIND_MACRO     = 2'd1;
  localparam logic [1:0] KIND_PAIR      = 2'd2;
  localparam logic [1:0] KIND_COLOCATED = 2'd3;

  localparam logic [7:0] LAST_WORD      = 8'(MOTION_WORDS_PER_CTU - 1);
  localparam logic [7:0] FIRST_COLOCATED = 8'd145;

  // Bits 69:0 carry every field that is used: the header, the macroblock header, the first block of
  // a pair (the 8x8 top-left rule drops the second) and a collocated block. The store address is
  // worked out on the way in.
  typedef struct packed {
    logic [1:0]  kind;
    logic        half;
    logic        store;
    logic [5:0]  address;
    logic [69:0] data;
  } entry_t;

  // ---------------------------------------------------------------------------------------------
  // input side
  // ---------------------------------------------------------------------------------------------

  logic       ready_q;
  logic       accept;
  logic [7:0] word_q;
  logic [3:0] macroblock_q;
  logic [3:0] slot_q;
  logic       in_half_q;
  logic [1:0] used_q;
  logic [1:0] full_q;
  logic       oldest_q;
  logic       ctu_valid_q;
  logic       release_now;

  assign accept      = mot_valid & ready_q;
  assign mot_ready   = ready_q & port_reset_n;
  assign release_now = ctu_release & ctu_valid_q;

  // Position of the accepted word. Pairs 0, 1, 4 and 5 start the four 8x8 blocks of a macroblock
  // and are stored with the macroblock header and the collocated blocks.
  entry_t     incoming;
  logic [2:0] pair;
  logic [4:0] colocated;

  assign pair      = 3'(slot_q - 4'd1);
  assign colocated = 5'(word_q - FIRST_COLOCATED);

  always_comb begin
    incoming.half = in_half_q;
    incoming.data = mot_data[69:0];
    if (word_q == 8'd0) begin
      incoming.kind    = KIND_HEADER;
      incoming.store   = 1'b0;
      incoming.address = '0;
    end else if (word_q >= FIRST_COLOCATED) begin
      incoming.kind    = KIND_COLOCATED;
      incoming.store   = 1'b1;
      incoming.address = {1'b0, colocated};
    end else if (slot_q == 4'd0) begin
      incoming.kind    = KIND_MACRO;
      incoming.store   = 1'b1;
      incoming.address = {2'b00, macroblock_q};
    end else begin
      incoming.kind    = KIND_PAIR;
      incoming.store   = ~pair[1];
      incoming.address = {macroblock_q[3:2], pair[2], macroblock_q[1:0], pair[0]};
    end
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      word_q       <= '0;
      macroblock_q <= '0;
      slot_q       <= '0;
      in_half_q    <= 1'b0;
    end else if (accept) begin
      word_q <= (word_q == LAST_WORD) ? 8'd0 : word_q + 8'd1;
      if (word_q == LAST_WORD)
        in_half_q <= ~in_half_q;
      if (word_q != 8'd0 && word_q < FIRST_COLOCATED) begin
        slot_q <= (slot_q == 4'd8) ? 4'd0 : slot_q + 4'd1;
        if (slot_q == 4'd8)
          macroblock_q <= macroblock_q + 4'd1;
      end
    end
  end

  // queue
  entry_t     queue_q [2];
  logic       write_pointer_q;
  logic       read_pointer_q;
  logic [1:0] count_q;
  entry_t     head;
  logic       head_valid;
  logic       pop;

  assign head       = queue_q[read_pointer_q];
  assign head_valid = count_q != 2'd0;

  always_ff @(posedge clk) begin
    if (accept)
      queue_q[write_pointer_q] <= incoming;
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      write_pointer_q <= 1'b0;
      read_pointer_q  <= 1'b0;
      count_q         <= '0;
    end else begin
      write_pointer_q <= write_pointer_q ^ accept;
      read_pointer_q  <= read_pointer_q ^ pop;
      count_q         <= count_q + {1'b0, accept} - {1'b0, pop};
    end
  end

  // A half is taken by its first word and given back by its release. Ready is worked out for both
  // values of accept, so that mot_valid only picks one at the end.
  logic [1:0] used_released;
  logic       room_if_accept;
  logic       room_if_idle;
  logic       half_if_accept;
  logic       half_if_idle;

  always_comb begin
    used_released = used_q;
    if (release_now)
      used_released[oldest_q] = 1'b0;

    room_if_accept = (count_q == 2'd0) | ((count_q == 2'd1) & pop);
    room_if_idle   = (count_q != 2'd2) | pop;

    if (word_q == LAST_WORD)
      half_if_accept = ~used_released[~in_half_q];
    else
      half_if_accept = 1'b1;
    half_if_idle = (word_q != 8'd0) | ~used_released[in_half_q];
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      ready_q <= 1'b0;
      used_q  <= '0;
    end else begin
      ready_q <= accept ? (room_if_accept & half_if_accept) : (room_if_idle & half_if_idle);
      used_q  <= used_released;
      if (accept && word_q == 8'd0)
        used_q[in_half_q] <= 1'b1;
    end
  end

  // ---------------------------------------------------------------------------------------------
  // processing side
  // ---------------------------------------------------------------------------------------------

  logic       intra_q;
  logic [6:0] ctu_x_q [2];
  logic [6:0] ctu_y_q [2];

  always_ff @(posedge clk) begin
    if (pop && head.kind == KIND_HEADER) begin
      ctu_x_q[head.half] <= head.data[6:0];
      ctu_y_q[head.half] <= head.data[14:8];
    end
    if (pop && head.kind == KIND_MACRO)
      intra_q <= head.data[0];
  end

  // Each store write waits in a register, so that the macro pins come from flops. A collocated
  // write holds while the control reads that macro.
  logic        store_valid_q;
  logic        store_colocated_q;
  logic        store_residual_q;
  logic        store_half_q;
  logic [5:0]  store_address_q;
  logic [69:0] store_data_q;
  logic        store_drain;
  logic        store_load;

  assign store_drain = store_valid_q & ~(store_colocated_q & col_rd_en);
  assign pop         = head_valid & (~store_valid_q | store_drain);
  assign store_load  = pop & head.store;

  always_ff @(posedge clk) begin
    if (!reset_n)
      store_valid_q <= 1'b0;
    else
      store_valid_q <= store_load | (store_valid_q & ~store_drain);
  end

  always_ff @(posedge clk) begin
    if (store_load) begin
      store_colocated_q <= head.kind == KIND_COLOCATED;
      store_residual_q  <= head.kind == KIND_MACRO;
      store_half_q      <= head.half;
      store_address_q   <= head.address;
      case (head.kind)
        KIND_COLOCATED: store_data_q <= head.data;
        KIND_MACRO:     store_data_q <= {50'h0, head.data[20:1]};
        default:        store_data_q <= intra_q ? 70'h0 : {8'h00, head.data[61:0]};
      endcase
    end
  end

  // motion store
  logic [5:0]  motion_read_address;
  logic [1:0]  motion_ce;
  logic [1:0]  motion_we;
  logic [7:0]  motion_address [2];
  logic [63:0] motion_rdata [2];

  assign motion_read_address = {mot_rd_addr[7:5], mot_rd_addr[3:1]};

  // A half is only read once it is complete and the oldest, and then ingest no longer writes it, so
  // each macro's pins follow either the read side or the store register, on a select from flops.
  // The read side first loads the residuals and then serves the read port.
  logic        motion_read_half_q;
  logic [61:0] motion_raw_q;
  logic        loading_q;
  logic        loaded_q;
  logic [4:0]  load_step_q;
  logic        load_read;
  logic [1:0]  motion_read_side;

  assign load_read = loading_q & ~load_step_q[4];

  always_comb begin
    for (int h = 0; h < 2; h++) begin
      motion_read_side[h] = (ctu_valid_q | loading_q) & (oldest_q == 1'(h));
      motion_we[h]        = store_valid_q & ~store_colocated_q & (store_half_q == 1'(h));
      motion_ce[h]        = motion_we[h] | ((mot_rd_en | load_read) & motion_read_side[h]);
      if (!motion_read_side[h])
        motion_address[h] = {1'b0, store_residual_q, store_address_q};
      else if (loading_q)
        motion_address[h] = {4'b0100, load_step_q[3:0]};
      else
        motion_address[h] = {2'b00, motion_read_address};
    end
  end

  mce_sram_256x64 u_motion0 (
    .clk   (clk),
    .ce    (motion_ce[0]),
    .we    (motion_we[0]),
    .addr  (motion_address[0]),
    .wdata ({2'b00, store_data_q[61:0]}),
    .rdata (motion_rdata[0])
  );

  mce_sram_256x64 u_motion1 (
    .clk   (clk),
    .ce    (motion_ce[1]),
    .we    (motion_we[1]),
    .addr  (motion_address[1]),
    .wdata ({2'b00, store_data_q[61:0]}),
    .rdata (motion_rdata[1])
  );

  // collocated store: the read goes first
  logic        colocated_write;
  logic [7:0]  colocated_address;
  logic [63:0] colocated_rdata_l0;
  logic [63:0] colocated_rdata_l1;

  assign colocated_write   = store_drain & store_colocated_q;
  assign colocated_address = col_rd_en ? {oldest_q, 2'b00, col_rd_addr}
                                       : {store_half_q, 2'b00, store_address_q[4:0]};

  mce_sram_256x64 u_col_l0 (
    .clk   (clk),
    .ce    (colocated_write | col_rd_en),
    .we    (colocated_write),
    .addr  (colocated_address),
    .wdata ({29'h0, store_data_q[34:0]}),
    .rdata (colocated_rdata_l0)
  );

  mce_sram_256x64 u_col_l1 (
    .clk   (clk),
    .ce    (colocated_write | col_rd_en),
    .we    (colocated_write),
    .addr  (colocated_address),
    .wdata ({29'h0, store_data_q[69:35]}),
    .rdata (colocated_rdata_l1)
  );

  // A half is complete when its last collocated block is written, which is its last store write.
  // The oldest complete half then reads its 16 residuals, one a cycle, and each reaches the
  // registers two cycles later through motion_raw_q.
  logic [1:0]        full_d;
  logic              oldest_d;
  logic              loading_d;
  logic              loaded_d;
  logic [15:0][19:0] residual_q;

  always_comb begin
    full_d    = full_q;
    oldest_d  = oldest_q;
    loading_d = loading_q;
    loaded_d  = loaded_q;
    if (colocated_write && store_address_q[4:0] == 5'd18)
      full_d[store_half_q] = 1'b1;
    if (release_now) begin
      full_d[oldest_q] = 1'b0;
      oldest_d         = ~oldest_q;
      loaded_d         = 1'b0;
    end else if (loading_q && load_step_q == 5'd17) begin
      loading_d = 1'b0;
      loaded_d  = 1'b1;
    end else if (full_q[oldest_q] && !loaded_q) begin
      loading_d = 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      full_q         <= '0;
      oldest_q       <= 1'b0;
      loading_q      <= 1'b0;
      loaded_q       <= 1'b0;
      load_step_q    <= '0;
      ctu_valid_q    <= 1'b0;
    end else begin
      full_q         <= full_d;
      oldest_q       <= oldest_d;
      loading_q      <= loading_d;
      loaded_q       <= loaded_d;
      load_step_q    <= loading_q ? load_step_q + 5'd1 : 5'd0;
      ctu_valid_q    <= full_d[oldest_d] & loaded_d;
    end
  end

  always_ff @(posedge clk) begin
    if (loading_q && load_step_q >= 5'd2)
      residual_q[4'(load_step_q - 5'd2)] <= motion_raw_q[19:0];
  end

  assign ctu_valid    = ctu_valid_q;
  assign ctu_held     = |used_q;
  assign ctu_x     = ctu_x_q[oldest_q];
  assign ctu_y     = ctu_y_q[oldest_q];
  assign residual  = residual_q;

  // ---------------------------------------------------------------------------------------------
  // read ports
  // ---------------------------------------------------------------------------------------------

  function automatic motion_t convert(input logic [61:0] raw, input config_t c);
    motion_t word;
    word = '0;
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
    return word;
  endfunction

  logic             colocated_read_q;
  colocated_half_t  col_rd_l0_q;
  colocated_half_t  col_rd_l1_q;

  always_ff @(posedge clk) begin
    if (!reset_n)
      colocated_read_q <= 1'b0;
    else
      colocated_read_q <= col_rd_en;
  end

  // The raw word is taken in every cycle, because the macro holds its last read. The conversion
  // follows this register, which keeps the macro output free of logic.
  always_ff @(posedge clk) begin
    motion_read_half_q <= oldest_q;
    motion_raw_q       <= motion_rdata[motion_read_half_q][61:0];
    if (colocated_read_q) begin
      col_rd_l0_q <= colocated_rdata_l0[34:0];
      col_rd_l1_q <= colocated_rdata_l1[34:0];
    end
  end

  assign mot_rd_data = convert(motion_raw_q, cfg);
  assign col_rd_l0   = col_rd_l0_q;
  assign col_rd_l1   = col_rd_l1_q;

  // Words are taken on ready_q alone, so the port's own reset must have left by the time it rises.
  // The port's reset falls with the pin and the core's up to three edges later, so the gate may shut on
  // a raised ready_q only in those cycles; a word taken then is dropped by the core reset.
  assert property (@(posedge clk)
    ready_q && !port_reset_n |-> $past(port_reset_n, 1) || $past(port_reset_n, 2) || $past(port_reset_n, 3));

  // a motion read of a half that ingest still writes would collide on the macro
  assert property (@(posedge clk) mot_rd_en |-> ctu_valid);

endmodule
