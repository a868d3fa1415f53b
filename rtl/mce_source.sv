// Source store: two CTU halves of luma, filled from the src_ stream and read by the cost lanes.
//
// Words are written in arrival order, so word k of a CTU lands at address k (row k / 4, 16-pixel group
// k mod 4). The oldest complete half is the one that is read, and it is freed by src_release. A
// received word is registered before it is written, which keeps the stream port one flop from the pins.
module mce_source (
  input  logic         clk,
  input  logic         reset_n,
  input  logic         port_reset_n,  // falls with the core reset pin: the port's ready drops at once

  input  logic         src_valid,
  output logic         src_ready,
  input  logic [127:0] src_data,

  output logic         src_ctu_valid,
  input  logic         src_release,

  // read port on the oldest half, data one cycle after the read
  input  logic         rd_en,
  input  logic [7:0]   rd_addr,
  output logic [127:0] rd_data
);

  logic         ready_q;
  logic         accept;
  logic         fill_half;
  logic [7:0]   fill_count;
  logic         oldest;
  logic [1:0]   claimed;
  logic [1:0]   complete;
  logic         last_word;

  assign accept = src_valid && ready_q;
  assign src_ready = ready_q && port_reset_n;
  assign src_ctu_valid = complete[oldest];
  assign last_word = accept && fill_count == 8'd255;

  // the next count is formed ahead of the stream's valid input, which only picks it
  logic [7:0] fill_next;

  assign fill_next = fill_count + 8'd1;

  // Claims after this cycle, worked out for a word taken and for none, so that the stream's valid
  // input only picks one
  logic [1:0] claimed_idle;
  logic [1:0] claimed_last;
  logic       ready_idle;
  logic       ready_taken;

  always_comb begin
    claimed_idle = claimed;
    if (src_release)
      claimed_idle[oldest] = 1'b0;
    claimed_last = claimed_idle;
    claimed_last[fill_half] = 1'b1;
    if (src_release && oldest == fill_half)
      claimed_last[fill_half] = 1'b0;
    ready_idle = !claimed_idle[fill_half];
    ready_taken = (fill_count == 8'd255) ? !claimed_last[!fill_half] : ready_idle;
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      ready_q <= 1'b0;
      fill_half <= 1'b0;
      fill_count <= '0;
      oldest <= 1'b0;
      claimed <= '0;
    end else begin
      ready_q <= accept ? ready_taken : ready_idle;
      fill_half <= fill_half ^ last_word;
      claimed <= last_word ? claimed_last : claimed_idle;
      fill_count <= accept ? fill_next : fill_count;
      if (src_release)
        oldest <= !oldest;
    end
  end

  // Write stage
  logic         write_valid;
  logic         write_half;
  logic [7:0]   write_addr;
  logic [127:0] write_data;

  always_ff @(posedge clk) begin
    if (!reset_n)
      write_valid <= 1'b0;
    else
      write_valid <= accept;
  end

  always_ff @(posedge clk) begin
    if (accept) begin
      write_half <= fill_half;
      write_addr <= fill_count;
      write_data <= src_data;
    end
  end

  // A half is complete once its last word is in the store
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      complete <= '0;
    end else begin
      if (write_valid && write_addr == 8'd255)
        complete[write_half] <= 1'b1;
      if (src_release)
        complete[oldest] <= 1'b0;
    end
  end

  // Stores. A half is written only while it is not complete and read only once it is, so the two
  // never meet on one macro in use; the write wins if they do.
  logic [1:0]        ce;
  logic [1:0]        we;
  logic [1:0][7:0]   addr;
  logic [1:0][127:0] rdata;
  logic              read_half;

  for (genvar h = 0; h < 2; h++) begin : g_half
    logic writing;

    assign writing = write_valid && write_half == 1'(h);
    assign ce[h] = writing || (rd_en && oldest == 1'(h));
    assign we[h] = writing;
    assign addr[h] = writing ? write_addr : rd_addr;
  end

  mce_sram_256x128 u_luma0 (
    .clk   (clk),
    .ce    (ce[0]),
    .we    (we[0]),
    .addr  (addr[0]),
    .wdata (write_data),
    .rdata (rdata[0])
  );

  mce_sram_256x128 u_luma1 (
    .clk   (clk),
    .ce    (ce[1]),
    .we    (we[1]),
    .addr  (addr[1]),
    .wdata (write_data),
    .rdata (rdata[1])
  );

  always_ff @(posedge clk) begin
    if (rd_en)
      read_half <= oldest;
  end

  assign rd_data = rdata[read_half];

endmodule
