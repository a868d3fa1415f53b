// Column testbench: random strips against the luma interpolation formulas
`timescale 1ns/1ps

module tb_column;

  localparam int STRIPS = 600;
  localparam int MAX_ROWS = 23;
  localparam int LATENCY = 5;

  logic         clk = 1'b0;
  logic [1:0]   h_valid;
  logic [1:0]   h_bank;
  logic [7:0]   h_phase;
  logic [127:0] h_pixels;
  logic         v_list;
  logic         v_bank;
  logic [1:0]   v_frac;
  logic [1:0]   v_pred;
  logic         v_full_x;
  logic [7:0]   pred;

  // a step command reaches the column a cycle after it is decided, as the interpolation control sends it
  logic         step_list;
  logic         step_bank;
  logic [1:0]   step_frac;
  logic [1:0]   step_pred;
  logic         step_full_x;

  mce_column dut (
    .clk      (clk),
    .h_valid  (h_valid),
    .h_bank   (h_bank),
    .h_phase  (h_phase),
    .h_pixels (h_pixels),
    .v_list   (v_list),
    .v_bank   (v_bank),
    .v_frac   (v_frac),
    .v_pred   (v_pred),
    .v_full_x (v_full_x),
    .pred     (pred)
  );

  always #1 clk = ~clk;

  int coefficient [4][8] = '{
    '{0, 0, 0, 64, 0, 0, 0, 0},
    '{-1, 4, -10, 58, 17, -5, 1, 0},
    '{-1, 4, -11, 40, 40, -11, 4, -1},
    '{0, 1, -5, 17, 58, -10, 4, -1}
  };

  // strip stimulus
  int         height [STRIPS];
  logic [1:0] flags [STRIPS];
  logic [1:0] frac_x [STRIPS][2];
  logic [1:0] frac_y [STRIPS][2];
  logic [7:0] sample [STRIPS][2][MAX_ROWS][8];

  // Luma sample interpolation and weighted prediction for 8-bit samples, written from the formulas
  function automatic int predicted(input int strip, input int list, input int row);
    int fx;
    int fy;
    int sum;
    int temp [8];
    fx = frac_x[strip][list];
    fy = frac_y[strip][list];
    sum = 0;
    if (fx == 0 && fy == 0)
      return int'(sample[strip][list][row+3][3]) << 6;
    if (fy == 0) begin
      for (int i = 0; i < 8; i++)
        sum += coefficient[fx][i] * int'(sample[strip][list][row+3][i]);
      return sum;
    end
    if (fx == 0) begin
      for (int i = 0; i < 8; i++)
        sum += coefficient[fy][i] * int'(sample[strip][list][row+i][3]);
      return sum;
    end
    for (int j = 0; j < 8; j++) begin
      temp[j] = 0;
      for (int i = 0; i < 8; i++)
        temp[j] += coefficient[fx][i] * int'(sample[strip][list][row+j][i]);
    end
    for (int j = 0; j < 8; j++)
      sum += coefficient[fy][j] * temp[j];
    return sum >>> 6;
  endfunction

  function automatic logic [3:0] phase(input logic [1:0] frac);
    return {frac == 2'd3, frac == 2'd2, frac[0], frac == 2'd0};
  endfunction

  function automatic int clip(input int value);
    return value < 0 ? 0 : (value > 255 ? 255 : value);
  endfunction

  function automatic int expected(input int strip, input int row);
    if (flags[strip] == 2'b11)
      return clip((predicted(strip, 0, row) + predicted(strip, 1, row) + 64) >>> 7);
    else if (flags[strip][0])
      return clip((predicted(strip, 0, row) + 32) >>> 6);
    else
      return clip((predicted(strip, 1, row) + 32) >>> 6);
  endfunction

  // scheduler state, as the interpolation control keeps it
  int write_strip [2];
  int write_row [2];
  int written [2][2];
  int read [2][2];
  int owner [2][2];
  int vertical_strip;
  int vertical_step;

  int due_cycle [$];
  int due_value [$];
  int cycle = 0;
  int checked = 0;
  int errors = 0;
  int done = 0;

  function automatic int next_user(input int strip, input int list);
    while (strip < STRIPS && !flags[strip][list])
      strip++;
    return strip;
  endfunction

  initial begin
    for (int s = 0; s < STRIPS; s++) begin
      height[s] = ($urandom_range(0, 3) == 0) ? 16 : $urandom_range(1, 6);
      flags[s] = 2'($urandom_range(1, 3));
      for (int l = 0; l < 2; l++) begin
        frac_x[s][l] = 2'($urandom_range(0, 3));
        frac_y[s][l] = 2'($urandom_range(0, 3));
        for (int r = 0; r < MAX_ROWS; r++)
          for (int i = 0; i < 8; i++)
            case ($urandom_range(0, 3))
              0: sample[s][l][r][i] = 8'd0;
              1: sample[s][l][r][i] = 8'd255;
              default: sample[s][l][r][i] = 8'($urandom_range(0, 255));
            endcase
      end
    end
    for (int l = 0; l < 2; l++) begin
      write_strip[l] = next_user(0, l);
      write_row[l] = 0;
      for (int b = 0; b < 2; b++) begin
        written[l][b] = 0;
        read[l][b] = 0;
        owner[l][b] = b;
      end
    end
    vertical_strip = 0;
    vertical_step = 0;
    step_list = 1'b1;
    step_bank = 1'b0;
    step_frac = 2'd0;
    step_pred = 2'd1;
    step_full_x = 1'b0;
  end

  always @(negedge clk) begin
    logic step;
    int   list;
    int   row;
    int   bank;

    // result of the step LATENCY cycles back
    if (due_cycle.size() > 0 && due_cycle[0] == cycle) begin
      if (pred !== 8'(due_value[0])) begin
        errors++;
        if (errors <= 10)
          $display("MISMATCH cycle %0d: got %0d, expected %0d", cycle, pred, due_value[0]);
      end
      checked++;
      void'(due_cycle.pop_front());
      void'(due_value.pop_front());
    end

    // horizontal writes
    h_valid = 2'b00;
    h_pixels = {$urandom, $urandom, $urandom, $urandom};
    h_phase = 8'($urandom);
    h_bank = 2'($urandom);
    for (int l = 0; l < 2; l++) begin
      int s;
      s = write_strip[l];
      if (s < STRIPS && $urandom_range(0, 3) != 0) begin
        bank = s % 2;
        if (owner[l][bank] == s && written[l][bank] <= read[l][bank] + 7) begin
          h_valid[l] = 1'b1;
          h_bank[l] = 1'(bank);
          h_phase[4*l +: 4] = phase(frac_x[s][l]);
          for (int i = 0; i < 8; i++)
            h_pixels[64*l + 8*i +: 8] = sample[s][l][write_row[l]][i];
        end
      end
    end

    // vertical step
    v_list = step_list;
    v_bank = step_bank;
    v_frac = step_frac;
    v_pred = step_pred;
    v_full_x = step_full_x;
    step = 1'b0;
    step_list = 1'b1;
    step_bank = 1'($urandom);
    step_frac = 2'($urandom);
    step_pred = 2'($urandom_range(1, 3));
    step_full_x = 1'($urandom);
    if (vertical_strip < STRIPS && $urandom_range(0, 4) != 0) begin
      list = vertical_step % 2;
      row = vertical_step / 2;
      bank = vertical_strip % 2;
      if (!flags[vertical_strip][list] || written[list][bank] == row + 8) begin
        step = 1'b1;
        step_list = 1'(list);
        step_bank = 1'(bank);
        step_frac = frac_y[vertical_strip][list];
        step_pred = flags[vertical_strip];
        step_full_x = frac_x[vertical_strip][list] == 2'd0;
      end
    end

    // bookkeeping after the command is settled
    for (int l = 0; l < 2; l++) begin
      if (h_valid[l]) begin
        written[l][h_bank[l]]++;
        write_row[l]++;
        if (write_row[l] == height[write_strip[l]] + 7) begin
          write_row[l] = 0;
          write_strip[l] = next_user(write_strip[l] + 1, l);
        end
      end
    end
    if (step) begin
      if (flags[vertical_strip][list])
        read[list][bank]++;
      if (list == 1) begin
        due_cycle.push_back(cycle + LATENCY);
        due_value.push_back(expected(vertical_strip, row));
      end
      vertical_step++;
      if (vertical_step == 2 * height[vertical_strip]) begin
        for (int l = 0; l < 2; l++) begin
          owner[l][bank] = vertical_strip + 2;
          written[l][bank] = 0;
          read[l][bank] = 0;
        end
        vertical_strip++;
        vertical_step = 0;
      end
    end

    if (vertical_strip == STRIPS && due_cycle.size() == 0 && done == 0) begin
      done = 1;
      if (errors == 0 && checked > 0)
        $display("PASS column: %0d rows over %0d strips in %0d cycles", checked, STRIPS, cycle);
      else
        $error("FAIL column: %0d of %0d rows wrong", errors, checked);
      $finish;
    end
    if (cycle > 400000) begin
      $error("FAIL column: no progress, strip %0d step %0d", vertical_strip, vertical_step);
      $finish;
    end
  end

  always @(posedge clk)
    cycle <= cycle + 1;

endmodule
