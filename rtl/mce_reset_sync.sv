// Reset synchronizer: asserts at once, releases on the second clock edge
module mce_reset_sync (
  input  logic clk,
  input  logic reset_n_in,
  input  logic scan_mode,
  output logic reset_n_out
);

  // These two flops clear asynchronously, so they stay plain flops outside the scan chains.
  logic [1:0] release_q;

  always_ff @(posedge clk or negedge reset_n_in) begin
    if (!reset_n_in)
      release_q <= 2'b00;
    else
      release_q <= {release_q[0], 1'b1};
  end

  // test mode takes the pin
  assign reset_n_out = scan_mode ? reset_n_in : release_q[1];

endmodule
