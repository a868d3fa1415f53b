// Stream source for the motion and source ports
`timescale 1ns/1ps

module mce_tb_source (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         release_next,
  input  logic [63:0]  cycle,
  output logic         valid,
  input  logic         ready,
  output logic [127:0] data
);

  localparam int DEPTH = 16384;

  // pacing modes
  localparam int FULL_RATE = 0;
  localparam int RANDOM_GAPS = 1;
  localparam int PACED = 2;
  localparam int GARBAGE = 3;

  logic [127:0] words [0:DEPTH-1];
  int count = 0;
  int next = 0;
  bit enabled = 1'b0;
  int mode = FULL_RATE;
  int gap_percent = 0;
  int interval = 1;
  logic [63:0] start_cycle = 0;
  longint first_transfer = -1;
  longint last_transfer = -1;
  int transfers = 0;
  int pause = 0;
  logic [31:0] rng = 32'h1d872b41;

  function automatic logic [31:0] random32();
    rng ^= rng << 13;
    rng ^= rng >> 17;
    rng ^= rng << 5;
    return rng;
  endfunction

  task automatic seed(input int value);
    rng = 32'h1d872b41 ^ (value * 32'h9e3779b9);
    if (rng == 0)
      rng = 1;
  endtask

  task automatic load(input string path, input int words_expected);
    for (int i = 0; i < DEPTH; i++)
      words[i] = '0;
    $readmemh(path, words);
    count = words_expected;
  endtask

  // Restart at the first word, as the neighbor does after its reset
  task automatic restart();
    next = 0;
    transfers = 0;
    first_transfer = -1;
    last_transfer = -1;
    start_cycle = cycle;
  endtask

  initial begin
    valid = 1'b0;
    data = '0;
  end

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n && !release_next) begin
      valid <= 1'b0;
      next = 0;
      pause = 0;
      transfers = 0;
      first_transfer = -1;
      last_transfer = -1;
      start_cycle = cycle + 1;
    end else begin
      bit offer;

      // transfer
      if (valid && ready && mode != GARBAGE) begin
        if (first_transfer < 0)
          first_transfer = cycle;
        last_transfer = cycle;
        next++;
        transfers++;
      end

      // hold an offered word until it is taken
      if (mode == GARBAGE) begin
        valid <= random32() % 3 == 0;
        data <= {random32(), random32(), random32(), random32()};
      end else if (!(valid && !ready)) begin
        offer = enabled && next < count;

        // random gaps, and now and then a pause of up to 2,000 cycles
        if (pause > 0)
          pause--;
        if (offer && mode == RANDOM_GAPS && random32() % 512 == 0)
          pause = 100 + random32() % 1900;
        if (offer && mode == RANDOM_GAPS)
          offer = pause == 0 && (random32() % 100) >= gap_percent;
        if (offer && mode == PACED)
          offer = cycle + 1 >= start_cycle + longint'(next) * interval;
        valid <= offer;
        data <= offer ? words[next] : '0;
      end
    end
  end

endmodule
