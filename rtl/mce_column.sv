// One pixel column of the interpolation strip.
//
// Each reference row goes through the horizontal 8-tap filter of its list and is shifted into one of
// two banks of eight intermediate rows, the bank being chosen by strip parity, so the next strip's first
// rows can be loaded while the current strip is still read. The vertical filter reads the eight rows of
// one bank, list 0 on one step and list 1 on the next, and the last stage applies the default weighted
// prediction of 8-bit luma. All commands arrive together with the data they act on, so the column needs
// no state of its own beyond its pipeline.
module mce_column (
  input  logic         clk,

  // horizontal filters, index 0 for list 0
  input  logic [1:0]   h_valid,
  input  logic [1:0]   h_bank,
  input  logic [7:0]   h_phase,
  input  logic [127:0] h_pixels,

  // vertical filter step; list 1 when no step is taken
  input  logic         v_list,
  input  logic         v_bank,
  input  logic [1:0]   v_frac,
  input  logic [1:0]   v_pred,

  output logic [7:0]   pred
);

  // A filter phase is decoded to four bits, from bit 0: full sample, quarter (fraction 1 or 3), half,
  // mirrored (3). The horizontal phase arrives decoded from a register of each column, which keeps the
  // decoder out of the first stage.
  function automatic logic [3:0] decode_phase(input logic [1:0] frac);
    return {frac == 2'd3, frac == 2'd2, frac[0], frac == 2'd0};
  endfunction

  // Arithmetic is modulo 2^23, which holds the vertical sum before its shift. The horizontal result
  // fits 16 bits, so its filter keeps only the low 16 bits of the same terms.
  localparam int WIDTH = 23;
  localparam int H_WIDTH = 16;

  typedef logic [WIDTH-1:0] word_t;

  // Tap ranges and constants: horizontal taps are samples (0 to 255), vertical taps are intermediate
  // values offset by 2^15 (0 to 65535)
  localparam word_t H_MASK = word_t'(255);
  localparam word_t H_MIXED = word_t'(-24 * 255);
  localparam word_t V_MASK = word_t'(65535);
  localparam word_t V_MIXED = word_t'(-(88 * 32768 + 24 * 32767));
  localparam word_t V_FULL = word_t'(-64 * 32768);

  function automatic logic [1:0][WIDTH-1:0] add3(input word_t a, input word_t b, input word_t c);
    logic [1:0][WIDTH-1:0] result;
    result[0] = a ^ b ^ c;
    result[1] = ((a & b) | (a & c) | (b & c)) << 1;
    return result;
  endfunction

  // Partial products of the luma filter as shifts of the taps. The taps come as unsigned numbers below
  // mask + 1, so every term is a positive number no wider than its tap and the carry-save tree stays
  // narrow. A negative product -k*x is written as k*(mask - x), and what these and the offset of the
  // vertical taps remove is given back by one constant for each set (mixed for the quarter and half
  // sets, which both have coefficients of +88 and -24 in total, full for the full-sample set).
  function automatic logic [15:0][WIDTH-1:0] filter_terms(input logic [3:0] phase,
                                                           input logic [7:0][WIDTH-1:0] x,
                                                           input word_t mask,
                                                           input word_t mixed,
                                                           input word_t full_sample);
    logic [7:0][WIDTH-1:0] s;
    logic [15:0][WIDTH-1:0] t;
    word_t n0;
    word_t n2;
    word_t n3;
    word_t n5;
    word_t n7;
    logic full;
    logic quarter;
    logic half;

    for (int i = 0; i < 8; i++)
      s[i] = phase[3] ? x[7-i] : x[i];

    // taps with a negative coefficient
    n0 = s[0] ^ mask;
    n2 = s[2] ^ mask;
    n3 = s[3] ^ mask;
    n5 = s[5] ^ mask;
    n7 = s[7] ^ mask;

    full = phase[0];
    quarter = phase[1];
    half = phase[2];

    t[0] = full ? '0 : n0;
    t[1] = full ? '0 : s[1] << 2;
    t[2] = half ? n7 : '0;
    t[3] = half ? s[6] << 2 : (quarter ? s[6] : '0);
    t[4] = full ? '0 : n2 << 3;
    t[5] = full ? '0 : n2 << 1;
    t[6] = half ? n2 : '0;
    t[7] = half ? n5 << 3 : (quarter ? n5 << 2 : '0);
    t[8] = half ? n5 << 1 : '0;
    t[9] = full ? '0 : n5;
    t[10] = half ? s[3] << 5 : s[3] << 6;
    t[11] = half ? s[3] << 3 : (quarter ? n3 << 3 : '0);
    t[12] = quarter ? s[3] << 1 : '0;
    t[13] = half ? s[4] << 5 : (quarter ? s[4] << 4 : '0);
    t[14] = half ? s[4] << 3 : (quarter ? s[4] : '0);
    t[15] = full ? full_sample : mixed;
    return t;
  endfunction

  // 16 terms to 6 through carry-save levels of 11 and 8
  function automatic logic [5:0][WIDTH-1:0] reduce_to_six(input logic [15:0][WIDTH-1:0] t);
    logic [10:0][WIDTH-1:0] l1;
    logic [7:0][WIDTH-1:0] l2;
    logic [5:0][WIDTH-1:0] l3;

    for (int g = 0; g < 5; g++)
      {l1[2*g+1], l1[2*g]} = add3(t[3*g], t[3*g+1], t[3*g+2]);
    l1[10] = t[15];

    for (int g = 0; g < 3; g++)
      {l2[2*g+1], l2[2*g]} = add3(l1[3*g], l1[3*g+1], l1[3*g+2]);
    l2[6] = l1[9];
    l2[7] = l1[10];

    for (int g = 0; g < 2; g++)
      {l3[2*g+1], l3[2*g]} = add3(l2[3*g], l2[3*g+1], l2[3*g+2]);
    l3[4] = l2[6];
    l3[5] = l2[7];
    return l3;
  endfunction

  // Horizontal filters, stage 1: terms to four in carry-save form
  logic [1:0]                 h1_valid;
  logic [1:0]                 h1_bank;
  logic [1:0][3:0][H_WIDTH-1:0] h1_terms;

  for (genvar l = 0; l < 2; l++) begin : g_horizontal
    logic [7:0][WIDTH-1:0] taps;
    logic [5:0][WIDTH-1:0] six;
    logic [3:0][WIDTH-1:0] four;

    always_comb begin
      for (int i = 0; i < 8; i++)
        taps[i] = word_t'(h_pixels[64*l + 8*i +: 8]);
      six = reduce_to_six(filter_terms(h_phase[4*l +: 4], taps, H_MASK, H_MIXED, '0));
      {four[1], four[0]} = add3(six[0], six[1], six[2]);
      {four[3], four[2]} = add3(six[3], six[4], six[5]);
    end

    always_ff @(posedge clk) begin
      h1_valid[l] <= h_valid[l];
      h1_bank[l] <= h_bank[l];
      for (int i = 0; i < 4; i++)
        h1_terms[l][i] <= four[i][H_WIDTH-1:0];
    end
  end

  // Intermediate row banks: [list][bank][row], row 0 oldest
  logic [H_WIDTH-1:0] rows [2][2][8];

  for (genvar l = 0; l < 2; l++) begin : g_banks
    logic [H_WIDTH-1:0] intermediate;

    assign intermediate = h1_terms[l][0] + h1_terms[l][1] + h1_terms[l][2] + h1_terms[l][3];

    for (genvar b = 0; b < 2; b++) begin : g_bank
      always_ff @(posedge clk) begin
        if (h1_valid[l] && h1_bank[l] == b) begin
          for (int i = 0; i < 7; i++)
            rows[l][b][i] <= rows[l][b][i+1];
          rows[l][b][7] <= intermediate;
        end
      end
    end
  end

  // Vertical step command, with the window choice one-hot
  logic [3:0]      step_window;
  logic [3:0]      step_phase;
  logic            step_list;
  logic [1:0]      step_pred;

  always_ff @(posedge clk) begin
    step_window <= 4'b0001 << {v_list, v_bank};
    step_phase <= decode_phase(v_frac);
    step_list <= v_list;
    step_pred <= v_pred;
  end

  // Vertical filter, stage 1: window and terms to six
  logic [7:0][WIDTH-1:0]  window;
  logic [5:0][WIDTH-1:0]  v1_terms;
  logic                   v1_list;
  logic [1:0]             v1_pred;

  always_comb begin
    for (int i = 0; i < 8; i++) begin
      logic [H_WIDTH-1:0] row;
      row = '0;
      for (int w = 0; w < 4; w++)
        row = row | (rows[w / 2][w % 2][i] & {H_WIDTH{step_window[w]}});
      window[i] = word_t'({~row[H_WIDTH-1], row[H_WIDTH-2:0]});
    end
  end

  always_ff @(posedge clk) begin
    v1_terms <= reduce_to_six(filter_terms(step_phase, window, V_MASK, V_MIXED, V_FULL));
    v1_list <= step_list;
    v1_pred <= step_pred;
  end

  // Vertical filter, stage 2: sum and shift2
  logic [16:0]      v_value;
  logic [16:0]      v2_value;
  logic             v2_list;
  logic [1:0]       v2_pred;

  assign v_value = 17'((v1_terms[0] + v1_terms[1] + v1_terms[2] + v1_terms[3] + v1_terms[4]
                        + v1_terms[5]) >> 6);

  always_ff @(posedge clk) begin
    v2_value <= v_value;
    v2_list <= v1_list;
    v2_pred <= v1_pred;
  end

  // Weighted prediction. Uni-prediction (x + 32) >> 6 is taken as (x + x + 64) >> 7, so one adder
  // serves both cases.
  logic [16:0] held;
  logic [16:0] first;
  logic [16:0] second;
  logic [11:0] total;

  always_ff @(posedge clk) begin
    if (!v2_list)
      held <= v2_value;
  end

  assign first = v2_pred[0] ? held : v2_value;
  assign second = v2_pred[1] ? v2_value : held;
  assign total = 12'((19'($signed(first)) + 19'($signed(second)) + 19'd64) >> 7);

  always_ff @(posedge clk) begin
    if (total[11])
      pred <= 8'd0;
    else if (total[10:8] != 3'd0)
      pred <= 8'd255;
    else
      pred <= total[7:0];
  end

endmodule
