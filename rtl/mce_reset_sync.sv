// Reset synchronizer: releases on the second clock edge.
// ASYNC_ASSERT = 1: asserts at once, for a reset that reaches only ports; in test mode the pin passes
// straight through.
// ASYNC_ASSERT = 0: asserts on the second clock edge too, for a reset that flops take synchronously,
// so that no flop sees the pin's edge on its data input. Its output is always the second flop, which
// the scan chains load in test mode: a bypass mux, as synthesis maps it, kept a path from the pin to
// the flops' data inputs with scan_mode at 0 (sign-off crossings, layout of commit ab41384).
module mce_reset_sync #(
  parameter bit ASYNC_ASSERT = 1'b1
) (
  input  logic clk,
  input  logic reset_n_in,
  input  logic scan_mode,
  output logic reset_n_out
);

  logic [1:0] release_q;

  if (ASYNC_ASSERT) begin : g_async
    // These two flops clear asynchronously, so they stay plain flops outside the scan chains.
    always_ff @(posedge clk or negedge reset_n_in) begin
      if (!reset_n_in)
        release_q <= 2'b00;
      else
        release_q <= {release_q[0], 1'b1};
    end
  end else begin : g_sync
    // A two-flop synchronizer of the pin. Its first stage stays a plain flop outside the scan chains.
    always_ff @(posedge clk)
      release_q <= {release_q[0], reset_n_in};
  end

  if (ASYNC_ASSERT) begin : g_bypass
    // Test mode takes the pin. The flops clear while the pin is low, so the OR gives the pin in test mode
    // and the second flop alone in functional mode. Written as a select, it was mapped with a redundant
    // term that kept a path from the pin to the output with scan_mode at 0, and the five gates shared
    // that term's inverter, which held them together at the middle of the die (placement of run p25).
    assign reset_n_out = release_q[1] | (scan_mode & reset_n_in);
  end else begin : g_no_bypass
    assign reset_n_out = release_q[1];
  end

endmodule
