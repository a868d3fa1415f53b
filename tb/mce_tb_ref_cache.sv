// Reference cache model of one channel
`timescale 1ns/1ps

module mce_tb_ref_cache (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         release_next,
  input  logic [63:0]  cycle,
  input  logic         channel,
  input  logic         req_valid,
  output logic         req_ready,
  input  logic [13:0]  req_x,
  input  logic [13:0]  req_y,
  input  logic [2:0]   req_ref,
  output logic         rsp_valid,
  input  logic         rsp_ready,
  output logic [255:0] rsp_data
);

  localparam int LATENCY = 32;
  localparam int LIMIT = 64;
  localparam int SLOTS = 256;

  int width = 64;
  int height = 64;
  int latency = LATENCY;
  bit stalls = 1'b0;
  bit armed = 1'b0;
  bit failed = 1'b0;
  string reason = "";
  int requests = 0;
  int responses = 0;
  int peak = 0;

  logic [13:0] slot_x [0:SLOTS-1];
  logic [13:0] slot_y [0:SLOTS-1];
  logic [2:0]  slot_ref [0:SLOTS-1];
  longint      slot_due [0:SLOTS-1];
  int head = 0;
  int tail = 0;
  int outstanding = 0;

  bit waiting = 1'b0;
  logic [30:0] waiting_request = '0;
  logic [31:0] rng = 32'h6c078965;

  function automatic logic [31:0] random32();
    rng ^= rng << 13;
    rng ^= rng >> 17;
    rng ^= rng << 5;
    return rng;
  endfunction

  task automatic seed(input int value);
    rng = 32'h6c078965 ^ ((value + 7 * channel + 3) * 32'h9e3779b9);
    if (rng == 0)
      rng = 1;
  endtask

  // Reference sample, clamped into the picture as the cache pads it
  function automatic logic [7:0] sample(input int x, input int y, input int reference);
    int xc;
    int yc;
    int t;
    xc = x < 0 ? 0 : (x > width - 1 ? width - 1 : x);
    yc = y < 0 ? 0 : (y > height - 1 ? height - 1 : y);
    t = xc * 7 + yc * 13 + ((xc * yc) >>> 3) + reference * 41 + int'(channel) * 97;
    return 8'((t ^ (t >>> 5)) & 255);
  endfunction

  function automatic logic [255:0] row(input logic [13:0] x, input logic [13:0] y, input logic [2:0] reference);
    logic [255:0] bytes;
    int column;
    column = int'($signed(x));
    for (int i = 0; i < 32; i++)
      bytes[8*i +: 8] = sample(column + i, int'($signed(y)), int'(reference));
    return bytes;
  endfunction

  task automatic fail(input string why);
    if (!failed) begin
      reason = why;
      failed = 1'b1;
      $display("ref%0d cache: error at cycle %0d: %s", channel, cycle, why);
    end
  endtask

  initial begin
    req_ready = 1'b0;
    rsp_valid = 1'b0;
    rsp_data = '0;
  end

  // Without stalls, each response is offered this many cycles after its
  // request was taken, and later only behind one that rsp_ready holds back
  initial begin
    void'($value$plusargs("ref_latency=%d", latency));
    if (latency < 1)
      fail($sformatf("response latency of %0d cycles, below 1", latency));
  end

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n && !release_next) begin
      req_ready <= 1'b0;
      rsp_valid <= 1'b0;
      head = 0;
      tail = 0;
      outstanding = 0;
      waiting = 1'b0;
    end else begin

      // a request offered and not taken must stay as it was
      if (armed && waiting && !(req_valid && {req_x, req_y, req_ref} == waiting_request))
        fail($sformatf("request (%0d, %0d, ref %0d) withdrawn or changed before it was taken",
                       $signed(waiting_request[30:17]), $signed(waiting_request[16:3]), waiting_request[2:0]));

      // response transfer
      if (rsp_valid && rsp_ready) begin
        if (outstanding == 0) begin
          if (armed)
            fail("response transfer with no request outstanding");
        end else begin
          head = (head + 1) % SLOTS;
          outstanding--;
          responses++;
        end
      end

      // request transfer
      if (req_valid && req_ready) begin
        longint due;
        due = longint'(cycle) + latency;
        // Now and then a response is held long, so the engine runs into its
        // limit of outstanding requests
        if (stalls && random32() % 4 == 0)
          due += random32() % 24;
        if (stalls && random32() % 128 == 0)
          due += 100 + random32() % 100;
        if (outstanding > 0 && due < slot_due[(tail + SLOTS - 1) % SLOTS])
          due = slot_due[(tail + SLOTS - 1) % SLOTS];
        slot_x[tail] = req_x;
        slot_y[tail] = req_y;
        slot_ref[tail] = req_ref;
        slot_due[tail] = due;
        tail = (tail + 1) % SLOTS;
        outstanding++;
        requests++;
        if (outstanding > peak)
          peak = outstanding;
        if (armed && outstanding > LIMIT)
          fail($sformatf("%0d requests outstanding, above the limit of %0d", outstanding, LIMIT));
        if (outstanding >= SLOTS - 1)
          outstanding = SLOTS - 1;
      end
      waiting = req_valid && !req_ready;
      waiting_request = {req_x, req_y, req_ref};

      req_ready <= stalls ? (random32() % 3 != 0) : 1'b1;

      // next response, in request order, held while rsp_ready is low
      if (!(rsp_valid && !rsp_ready)) begin
        if (outstanding > 0 && slot_due[head] <= longint'(cycle) + 1) begin
          rsp_valid <= 1'b1;
          rsp_data <= row(slot_x[head], slot_y[head], slot_ref[head]);
        end else begin
          rsp_valid <= 1'b0;
        end
      end
    end
  end

endmodule
