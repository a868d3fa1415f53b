// Simulation model of mce_sync for the crossing test: a bit that changed less than window_ps
// old_value a clock edge is taken by the first flop as either its old or its new value, at random, as a
// real synchronizer may resolve it. Every other sample is the input as it stands. The model counts
// the samples that it resolved at random, so that the test can show that each crossing met some.
// The test builds with a timescale of 1 ps, so $time counts picoseconds here.
module mce_sync #(
  parameter int WIDTH = 1
) (
  input  logic             clk,
  input  logic [WIDTH-1:0] d,
  output logic [WIDTH-1:0] q
);

  logic [WIDTH-1:0] meta_q;
  logic [WIDTH-1:0] sync_q;
  logic [WIDTH-1:0] old_value;
  longint           changed [WIDTH];
  longint           window_ps;
  int               resolved = 0;

  initial begin
    if (!$value$plusargs("window_ps=%d", window_ps))
      window_ps = 30;
    for (int i = 0; i < WIDTH; i++)
      changed[i] = -1000000;
  end

  for (genvar i = 0; i < WIDTH; i++) begin : g_bit
    always @(posedge d[i] or negedge d[i]) begin
      changed[i] = $time;
      old_value[i]  = ~d[i];
    end
  end

  always @(posedge clk) begin
    for (int i = 0; i < WIDTH; i++) begin
      if ($time - changed[i] < window_ps) begin
        resolved++;
        meta_q[i] <= $urandom_range(0, 1) ? old_value[i] : d[i];
      end else begin
        meta_q[i] <= d[i];
      end
    end
    sync_q <= meta_q;
  end

  assign q = sync_q;

endmodule
