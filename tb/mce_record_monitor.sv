// Record monitor, bound into the four-state reset bench. dec_ready is held high there, so each
// core_clk cycle with dec_valid at 1 is one record. Every record must be known in all 128 bits and
// have its reserved bits 127:114 at 0 (interface document, section Decision records), and the
// record with the last flag (bit 99) of the first CTU must leave before the run ends. A field that
// the RTL leaves unassigned is X in four states but 0 in the two-state bench.
`timescale 1ns/1ps

module mce_record_monitor (
  input logic         core_clk,
  input logic         core_rst_n,
  input logic         dec_valid,
  input logic         dec_ready,
  input logic [127:0] dec_data
);

  int records = 0;
  int unknown_records = 0;
  int reserved_records = 0;
  int reported = 0;
  bit last_seen = 1'b0;
  real last_ns = 0.0;

  // sampled between edges, as the bench samples its outputs
  always @(negedge core_clk) begin
    if (core_rst_n === 1'b1 && dec_valid === 1'b1 && dec_ready === 1'b1) begin
      records++;
      if ($isunknown(dec_data)) begin
        unknown_records++;
        if (reported++ < 10)
          $display("RECORD %0d at %0.3f ns not known: dec_data = %h", records, $realtime, dec_data);
      end else if (dec_data[127:114] != 14'd0) begin
        reserved_records++;
        if (reported++ < 10)
          $display("RECORD %0d at %0.3f ns: reserved bits 127:114 = %b, not 0", records, $realtime,
                   dec_data[127:114]);
      end
      if (dec_data[99] === 1'b1 && !last_seen) begin
        last_seen = 1'b1;
        last_ns = $realtime;
      end
    end
  end

  final begin
    $display("records: %0d taken, %0d not known, %0d with reserved bits not 0, last record %s",
             records, unknown_records, reserved_records,
             last_seen ? $sformatf("at %0.3f ns", last_ns) : "not seen");
    if (records == 0)
      $display("RECORDS FAIL no record left the engine");
    else if (unknown_records > 0)
      $display("RECORDS FAIL %0d unknown records", unknown_records);
    else if (reserved_records > 0)
      $display("RECORDS FAIL %0d records with reserved bits not 0", reserved_records);
    else if (!last_seen)
      $display("RECORDS FAIL the first CTU's last record did not leave");
    else
      $display("RECORDS PASS");
  end

endmodule

bind mce_fourstate_tb mce_record_monitor u_record_monitor (
  .core_clk   (core_clk),
  .core_rst_n (core_rst_n),
  .dec_valid  (dec_valid),
  .dec_ready  (dec_ready),
  .dec_data   (dec_data)
);
