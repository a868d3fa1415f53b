// List turnaround probe, bound into the decision writer. Sign-off's bench may not look inside the
// engine, so this file is built only into the bench of the project's own RTL checks.
`timescale 1ns/1ps

module mce_turnaround_probe (
  input logic       clk,
  input logic       rst_n,
  input logic       ctu_start,
  input logic [1:0] decide_now,
  input logic       decided16,
  input logic       decided16_release,
  input logic       final32,
  input logic       final32_release,
  input logic [2:0] list_new
);

  longint cycle = 0;
  longint deciding_cycle = 0;
  longint opened_at = 0;
  bit deciding = 1'b0;
  bit open = 1'b0;
  int measured = 0;
  int longest = -1;
  int dropped = 0;
  int histogram [0:15];

  initial
    for (int i = 0; i < 16; i++)
      histogram[i] = 0;

  // The window opens at the cycle of the result that decides the CU (decide_now), once the
  // registered decision a cycle later says that it releases a 16x16 list, and closes when that
  // list is in registers (list_new[0]).
  always @(posedge clk) begin
    cycle++;
    if (!rst_n || ctu_start) begin
      if (open && rst_n)
        dropped++;
      open = 1'b0;
      deciding = 1'b0;
    end else begin
      if (open && list_new[0]) begin
        int length;
        length = int'(cycle - opened_at);
        measured++;
        if (length > longest)
          longest = length;
        histogram[length > 15 ? 15 : length]++;
        open = 1'b0;
      end
      if ((decided16 && decided16_release) || (final32 && final32_release)) begin
        open = 1'b1;
        opened_at = deciding ? deciding_cycle : cycle - 1;
      end
      deciding = decide_now != 2'b00;
      deciding_cycle = cycle;
    end
  end

  final begin
    string counts;
    counts = "";
    for (int i = 0; i < 16; i++)
      if (histogram[i] != 0)
        counts = {counts, $sformatf(" %0d:%0d", i, histogram[i])};
    $display("list turnaround: %0d measured, %0d cut by a CTU start, cycles:count%s", measured, dropped, counts);
    if (measured > 0)
      $display("FIGURE list_turnaround_max %0d", longest);
  end

endmodule

bind mce_decide mce_turnaround_probe u_turnaround_probe (
  .clk               (clk),
  .rst_n             (rst_n),
  .ctu_start         (ctu_start),
  .decide_now        (decide_now),
  .decided16         (decided16),
  .decided16_release (decided16_release),
  .final32           (final32),
  .final32_release   (final32_release),
  .list_new          (list_new)
);
