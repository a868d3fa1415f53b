// Decision record sink and checker
`timescale 1ns/1ps

module mce_tb_record_sink (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         release_next,
  input  logic [63:0]  cycle,
  input  logic         dec_valid,
  output logic         dec_ready,
  input  logic [127:0] dec_data
);

  localparam int DEPTH = 4096;

  logic [127:0] expected [0:DEPTH-1];
  int count = 0;
  int received = 0;
  bit stalls = 1'b0;
  bit armed = 1'b0;
  bit failed = 1'b0;
  string reason = "";
  longint first_transfer = -1;
  longint last_transfer = -1;

  bit waiting = 1'b0;
  logic [127:0] waiting_record = '0;
  int hold = 0;
  logic [31:0] rng = 32'h3c6ef372;

  function automatic logic [31:0] random32();
    rng ^= rng << 13;
    rng ^= rng >> 17;
    rng ^= rng << 5;
    return rng;
  endfunction

  task automatic seed(input int value);
    rng = 32'h3c6ef372 ^ ((value + 11) * 32'h9e3779b9);
    if (rng == 0)
      rng = 1;
  endtask

  task automatic load(input string path, input int records);
    for (int i = 0; i < DEPTH; i++)
      expected[i] = '0;
    $readmemh(path, expected);
    count = records;
    restart();
  endtask

  task automatic restart();
    received = 0;
    first_transfer = -1;
    last_transfer = -1;
  endtask

  function automatic string half(input logic [29:0] motion);
    if (!motion[29])
      return "-";
    return $sformatf("(%0d,%0d) ref %0d", $signed(motion[13:0]), $signed(motion[25:14]), motion[28:26]);
  endfunction

  function automatic string describe(input logic [127:0] r);
    return $sformatf("ctu (%0d,%0d) size %0d at (%0d,%0d) final %0d skip %0d merge %0d cost %0d last %0d L0 %s L1 %s top %h reserved %h",
                     r[106:100], r[113:107], r[94:93], r[96:95], r[98:97], r[92], r[91], r[90:88], r[87:64], r[99],
                     half(r[29:0]), half(r[59:30]), r[63:60], r[127:114]);
  endfunction

  function automatic string differing(input logic [127:0] want, input logic [127:0] got);
    string text;
    logic [127:0] diff;
    text = "";
    diff = want ^ got;
    if (diff[29:0] != 0)
      text = {text, " L0"};
    if (diff[59:30] != 0)
      text = {text, " L1"};
    if (diff[63:60] != 0)
      text = {text, " motion-top"};
    if (diff[87:64] != 0)
      text = {text, " cost"};
    if (diff[90:88] != 0)
      text = {text, " merge"};
    if (diff[91])
      text = {text, " skip"};
    if (diff[92])
      text = {text, " final"};
    if (diff[98:93] != 0)
      text = {text, " size/position"};
    if (diff[99])
      text = {text, " last"};
    if (diff[113:100] != 0)
      text = {text, " ctu"};
    if (diff[127:114] != 0)
      text = {text, " reserved"};
    return text;
  endfunction

  task automatic fail(input string why);
    if (!failed) begin
      reason = why;
      failed = 1'b1;
      $display("record sink: error at cycle %0d: %s", cycle, why);
    end
  endtask

  initial
    dec_ready = 1'b0;

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n && !release_next) begin
      dec_ready <= 1'b0;
      waiting = 1'b0;
      hold = 0;
      received = 0;
      first_transfer = -1;
      last_transfer = -1;
    end else begin

      // an offered record must stay as it was until it is taken
      if (armed && waiting && !(dec_valid && dec_data == waiting_record))
        fail("record withdrawn or changed before it was taken");

      if (dec_valid && dec_ready && armed) begin
        if (received >= count) begin
          fail($sformatf("record %0d beyond the %0d expected: %s", received, count, describe(dec_data)));
        end else if (dec_data !== expected[received]) begin
          $display("record %0d differs in:%s", received, differing(expected[received], dec_data));
          $display("  expected %s", describe(expected[received]));
          $display("  got      %s", describe(dec_data));
          fail($sformatf("record %0d mismatch", received));
        end
        if (first_transfer < 0)
          first_transfer = cycle;
        last_transfer = cycle;
        received++;
      end
      waiting = dec_valid && !dec_ready;
      waiting_record = dec_data;

      // Now and then the records stop for up to 4,000 cycles, so the next
      // CTU runs ahead of its predecessor's records
      if (stalls && dec_valid && dec_ready && random32() % 8 == 0)
        hold = 200 + random32() % 3800;
      if (hold > 0)
        hold--;
      dec_ready <= stalls ? (hold == 0 && random32() % 3 != 0) : 1'b1;
    end
  end

endmodule
