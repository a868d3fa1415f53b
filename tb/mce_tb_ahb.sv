// AHB-Lite master, with the bus's ready multiplexer and one other slave
`timescale 1ns/1ps

module mce_tb_ahb (
  input  logic        hclk,
  input  logic        hresetn,
  output logic        hsel,
  output logic [11:0] haddr,
  output logic [1:0]  htrans,
  output logic        hwrite,
  output logic [2:0]  hsize,
  output logic [31:0] hwdata,
  output logic        hready,
  input  logic        hreadyout,
  input  logic [31:0] hrdata,
  input  logic        hresp
);

  localparam int OPS = 64;

  // Inputs change this long after an edge of hclk, clear of the edge itself
  localparam real HOLD = 0.1;

  // transfer kinds
  localparam logic [1:0] IDLE = 2'd0;
  localparam logic [1:0] BUSY = 2'd1;
  localparam logic [1:0] NONSEQ = 2'd2;
  localparam logic [1:0] SEQ = 2'd3;

  // one list of transfers, issued back to back
  bit          op_select [0:OPS-1];
  logic [1:0]  op_trans [0:OPS-1];
  bit          op_write [0:OPS-1];
  logic [11:0] op_addr [0:OPS-1];
  logic [2:0]  op_size [0:OPS-1];
  logic [31:0] op_wdata [0:OPS-1];
  int          op_wait [0:OPS-1];
  logic [31:0] op_rdata [0:OPS-1];
  bit          op_error [0:OPS-1];
  int ops = 0;

  bit checking = 1'b1;
  bit failed = 1'b0;
  string reason = "";
  logic [31:0] rng = 32'h2545f491;

  // the other slave's data phase
  logic other_phase = 1'b0;
  logic other_ready = 1'b1;
  bit other_active = 1'b0;
  int other_left = 0;

  assign hready = other_phase ? other_ready : hreadyout;

  function automatic logic [31:0] random32();
    rng ^= rng << 13;
    rng ^= rng >> 17;
    rng ^= rng << 5;
    return rng;
  endfunction

  task automatic seed(input int value);
    rng = 32'h2545f491 ^ ((value + 13) * 32'h9e3779b9);
    if (rng == 0)
      rng = 1;
  endtask

  task automatic fail(input string why);
    if (checking && !failed) begin
      reason = why;
      failed = 1'b1;
      $display("ahb master: error at %0t: %s", $realtime, why);
    end
  endtask

  task automatic clear();
    ops = 0;
  endtask

  task automatic add(input bit select, input logic [1:0] trans, input bit write, input logic [11:0] addr,
                     input logic [2:0] size, input logic [31:0] wdata, input int wait_states);
    op_select[ops] = select;
    op_trans[ops] = trans;
    op_write[ops] = write;
    op_addr[ops] = addr;
    op_size[ops] = size;
    op_wdata[ops] = wdata;
    op_wait[ops] = wait_states;
    op_rdata[ops] = '0;
    op_error[ops] = 1'b0;
    ops++;
  endtask

  task automatic present(input int index);
    if (index < ops) begin
      hsel = op_select[index];
      htrans = op_trans[index];
      hwrite = op_write[index];
      haddr = op_addr[index];
      hsize = op_size[index];
    end else begin
      hsel = 1'b0;
      htrans = IDLE;
      hwrite = random32() % 2 == 0;
      haddr = 12'(random32());
      hsize = 3'(random32());
    end
  endtask

  // Issue every listed transfer with pipelined address and data phases. With
  // at_once set, the caller is just past an edge and the first address phase
  // goes out at once.
  task automatic run(input bit at_once = 1'b0);
    int address_index;
    int data_index;
    int data_cycles;
    bit error_seen;

    address_index = 0;
    data_index = -1;
    data_cycles = 0;
    error_seen = 1'b0;
    if (!at_once) begin
      @(posedge hclk);
      #(HOLD);
    end
    present(0);
    forever begin
      bit bus_ready;
      @(posedge hclk);
      bus_ready = hready;

      // data phase at this slave
      if (data_index >= 0 && op_select[data_index]) begin
        data_cycles++;
        if (!hreadyout) begin
          if (!hresp)
            fail($sformatf("wait state without ERROR on %0s of 0x%03h", op_write[data_index] ? "write" : "read",
                           op_addr[data_index]));
          else if (error_seen)
            fail($sformatf("ERROR response on 0x%03h held longer than two cycles", op_addr[data_index]));
          error_seen = 1'b1;
        end else begin
          if (error_seen && !hresp)
            fail($sformatf("ERROR response on 0x%03h dropped hresp in its second cycle", op_addr[data_index]));
          op_error[data_index] = hresp;
          op_rdata[data_index] = hrdata;
        end
      end

      #(HOLD);
      if (bus_ready) begin
        data_index = address_index < ops ? address_index : -1;
        address_index++;
        data_cycles = 0;
        error_seen = 1'b0;
        if (data_index >= 0 && op_write[data_index])
          hwdata = op_wdata[data_index];
        else
          hwdata = random32();
        other_active = data_index >= 0 && !op_select[data_index] && op_trans[data_index][1];
        other_left = other_active ? op_wait[data_index] : 0;
        other_phase = other_active;
        other_ready = other_left == 0;
        present(address_index);
        if (data_index < 0)
          break;
      end else if (other_active) begin
        if (other_left > 0)
          other_left--;
        other_ready = other_left == 0;
      end else if (data_cycles > 2) begin
        fail($sformatf("transfer on 0x%03h did not complete", op_addr[data_index]));
        break;
      end
    end
  endtask

  initial begin
    hsel = 1'b0;
    haddr = '0;
    htrans = IDLE;
    hwrite = 1'b0;
    hsize = 3'd2;
    hwdata = '0;
  end

endmodule
