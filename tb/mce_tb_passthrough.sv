// Reconstruction pass-through driver and checker
`timescale 1ns/1ps

module mce_tb_passthrough (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         release_next,
  input  logic [63:0]  cycle,
  output logic         in_valid,
  output logic [511:0] in_data,
  input  logic         out_valid,
  input  logic [511:0] out_data
);

  int density = 50;
  bit failed = 1'b0;
  string reason = "";
  int beats = 0;
  int beats_after_release = 0;

  // what the bench drove, as sampled at the last two edges
  logic         sent_valid [0:1];
  logic [511:0] sent_data [0:1];
  int edges = 0;
  bit released = 1'b0;
  logic [31:0] rng = 32'h5851f42d;

  function automatic logic [31:0] random32();
    rng ^= rng << 13;
    rng ^= rng >> 17;
    rng ^= rng << 5;
    return rng;
  endfunction

  task automatic seed(input int value);
    rng = 32'h5851f42d ^ ((value + 5) * 32'h9e3779b9);
    if (rng == 0)
      rng = 1;
  endtask

  function automatic logic [511:0] random_beat();
    logic [511:0] beat;
    for (int i = 0; i < 16; i++)
      beat[32*i +: 32] = random32();
    return beat;
  endfunction

  task automatic fail(input string why);
    if (!failed) begin
      reason = why;
      failed = 1'b1;
      $display("pass-through: error at cycle %0d: %s", cycle, why);
    end
  endtask

  initial begin
    in_valid = 1'b0;
    in_data = '0;
    sent_valid[0] = 1'b0;
    sent_valid[1] = 1'b0;
    sent_data[0] = '0;
    sent_data[1] = '0;
  end

  // Reconstruction shares the core reset, so it drops valid as the reset is asserted
  always @(negedge rst_n)
    if (!release_next)
      in_valid <= 1'b0;

  always @(posedge clk) begin

    // every beat leaves exactly two edges after it entered
    if (edges >= 2) begin
      if (out_valid !== sent_valid[1])
        fail($sformatf("recon_out_valid %b, expected %b from two cycles before", out_valid, sent_valid[1]));
      else if (out_data !== sent_data[1])
        fail($sformatf("recon_out_data differs from the data that entered two cycles before (valid %b)", out_valid));
      else if (out_valid)
        beats++;
    end
    edges++;

    sent_valid[1] = sent_valid[0];
    sent_data[1] = sent_data[0];
    sent_valid[0] = in_valid;
    sent_data[0] = in_data;
    if (in_valid && released)
      beats_after_release++;

    // a beat in the first cycle after the core reset ends
    released = 1'b0;
    if (!rst_n && !release_next) begin
      in_valid <= 1'b0;
      in_data <= random_beat();
    end else if (!rst_n) begin
      in_valid <= 1'b1;
      in_data <= random_beat();
      released = 1'b1;
    end else begin
      in_valid <= (random32() % 100) < density;
      in_data <= random_beat();
    end
  end

endmodule
