// One pixel column of the interpolation strip.
//
// Each reference row is first registered in the column, already mirrored for fraction 3, then goes
// through the horizontal 8-tap filter of its list and is shifted into one of two banks of eight
// intermediate rows, the bank being chosen by strip parity, so the next strip's first rows can be loaded
// while the current strip is still read. The vertical filter reads the eight rows of one bank, list 0 on
// one step and list 1 on the next, and the last stage applies the default weighted prediction of 8-bit
// luma. All commands arrive together with the data they act on, so the column needs no state of its own
// beyond its pipeline. A row given on h_* can be read by a step given two cycles later.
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
  input  logic         v_full_x,

  output logic [7:0]   pred
);

  // A filter phase is decoded to four bits, from bit 0: full sample, quarter (fraction 1 or 3), half,
  // mirrored (3).
  function automatic logic [3:0] decode_phase(input logic [1:0] frac);
    return {frac == 2'd3, frac == 2'd2, frac[0], frac == 2'd0};
  endfunction

  // Arithmetic is modulo 2^23, which holds the vertical sum before its shift.
  localparam int WIDTH = 23;
  localparam int H_WIDTH = 15;

  typedef logic [WIDTH-1:0] word_t;

  // The horizontal filter leaves out its constant, so a row holds the filtered value plus 24 * 255
  // (0 to 28,560, in 15 bits), or the plain value after a full-sample phase. The vertical constant gives
  // that offset back, 64 times over, together with its own.
  localparam word_t H_MASK = word_t'(255);
  localparam word_t V_MASK = word_t'(32767);
  localparam int    H_OFFSET = 24 * 255;
  localparam word_t V_MIXED = word_t'(-24 * 32767);
  localparam word_t V_MIXED_OFFSET = word_t'(-24 * 32767 - 64 * H_OFFSET);
  localparam word_t V_FULL = word_t'(0);
  localparam word_t V_FULL_OFFSET = word_t'(-64 * H_OFFSET);

  function automatic logic [1:0][WIDTH-1:0] add3(input word_t a, input word_t b, input word_t c);
    logic [1:0][WIDTH-1:0] result;
    result[0] = a ^ b ^ c;
    result[1] = ((a & b) | (a & c) | (b & c)) << 1;
    return result;
  endfunction

  // Partial products of the luma filter as shifts of the taps. The taps come as unsigned numbers below
  // mask + 1, so every term is a positive number no wider than its tap and the carry-save tree stays
  // narrow. A negative product -k*x is written as k*(mask - x), which leaves 24 * mask too much for the
  // quarter and half sets (both have coefficients of +88 and -24 in total, counting the quarter set's 58
  // as 64 - 8 + 2).
  function automatic logic [14:0][WIDTH-1:0] filter_terms(input logic [2:0] phase,
                                                           input logic [7:0][WIDTH-1:0] s,
                                                           input word_t mask);
    logic [14:0][WIDTH-1:0] t;
    word_t n0;
    word_t n2;
    word_t n3;
    word_t n5;
    word_t n7;
    logic full;
    logic quarter;
    logic half;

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
    t[2] = half ? n7 : (quarter ? s[3] << 1 : '0);
    t[3] = half ? s[6] << 2 : (quarter ? s[6] : '0);
    t[4] = full ? '0 : n2 << 3;
    t[5] = full ? '0 : n2 << 1;
    t[6] = half ? n2 : '0;
    t[7] = half ? n5 << 3 : (quarter ? n5 << 2 : '0);
    t[8] = half ? n5 << 1 : '0;
    t[9] = full ? '0 : n5;
    t[10] = half ? s[3] << 5 : s[3] << 6;
    t[11] = half ? s[3] << 3 : (quarter ? n3 << 3 : '0);
    t[12] = half ? s[4] << 5 : (quarter ? s[4] << 4 : '0);
    t[13] = half ? s[4] << 3 : (quarter ? s[4] : '0);
    t[14] = '0;
    return t;
  endfunction

  // Horizontal taps: 14 terms to 2 through carry-save levels of 10, 7, 5, 4 and 3
  function automatic logic [1:0][WIDTH-1:0] reduce_to_two(input logic [14:0][WIDTH-1:0] t);
    logic [9:0][WIDTH-1:0] l1;
    logic [6:0][WIDTH-1:0] l2;
    logic [4:0][WIDTH-1:0] l3;
    logic [3:0][WIDTH-1:0] l4;
    logic [2:0][WIDTH-1:0] l5;
    logic [1:0][WIDTH-1:0] l6;

    for (int g = 0; g < 4; g++)
      {l1[2*g+1], l1[2*g]} = add3(t[3*g], t[3*g+1], t[3*g+2]);
    l1[8] = t[12];
    l1[9] = t[13];

    for (int g = 0; g < 3; g++)
      {l2[2*g+1], l2[2*g]} = add3(l1[3*g], l1[3*g+1], l1[3*g+2]);
    l2[6] = l1[9];

    for (int g = 0; g < 2; g++)
      {l3[2*g+1], l3[2*g]} = add3(l2[3*g], l2[3*g+1], l2[3*g+2]);
    l3[4] = l2[6];

    {l4[1], l4[0]} = add3(l3[0], l3[1], l3[2]);
    l4[2] = l3[3];
    l4[3] = l3[4];

    {l5[1], l5[0]} = add3(l4[0], l4[1], l4[2]);
    l5[2] = l4[3];

    {l6[1], l6[0]} = add3(l5[0], l5[1], l5[2]);
    return l6;
  endfunction

  // Vertical taps: 14 terms and the constant to 5 through carry-save levels of 10 and 7
  function automatic logic [4:0][WIDTH-1:0] reduce_to_five(input logic [14:0][WIDTH-1:0] t,
                                                           input word_t constant);
    logic [9:0][WIDTH-1:0] l1;
    logic [6:0][WIDTH-1:0] l2;
    logic [4:0][WIDTH-1:0] l3;

    for (int g = 0; g < 4; g++)
      {l1[2*g+1], l1[2*g]} = add3(t[3*g], t[3*g+1], t[3*g+2]);
    {l1[9], l1[8]} = add3(t[12], t[13], constant);

    for (int g = 0; g < 3; g++)
      {l2[2*g+1], l2[2*g]} = add3(l1[3*g], l1[3*g+1], l1[3*g+2]);
    l2[6] = l1[9];

    {l3[1], l3[0]} = add3(l2[0], l2[1], l2[2]);
    {l3[3], l3[2]} = add3(l2[3], l2[4], l2[5]);
    l3[4] = l2[6];
    return l3;
  endfunction

  // Row registers, mirrored on the way in
  logic [1:0]             w_valid;
  logic [1:0]             w_bank;
  logic [1:0][2:0]        w_phase;
  logic [1:0][7:0][7:0]   w_taps;

  always_ff @(posedge clk) begin
    w_valid <= h_valid;
    w_bank <= h_bank;
    for (int l = 0; l < 2; l++) begin
      w_phase[l] <= h_phase[4*l +: 3];
      for (int i = 0; i < 8; i++)
        w_taps[l][i] <= h_phase[4*l+3] ? h_pixels[64*l + 8*(7-i) +: 8] : h_pixels[64*l + 8*i +: 8];
    end
  end

  // Horizontal filters, stage 1: terms to two in carry-save form
  logic [1:0]                   h1_valid;
  logic [1:0]                   h1_bank;
  logic [1:0][1:0][H_WIDTH-1:0] h1_terms;

  // The tap window widened to the filter's word. It has no wire of its own, so that the window's flops
  // keep the name w_taps in every reading of the RTL (as a wire, a reading of the flattened RTL named
  // them after it).
  function automatic logic [7:0][WIDTH-1:0] widen(input logic [7:0][7:0] pixels);
    for (int i = 0; i < 8; i++)
      widen[i] = word_t'(pixels[i]);
  endfunction

  for (genvar l = 0; l < 2; l++) begin : g_horizontal
    logic [1:0][WIDTH-1:0] two;

    always_comb
      two = reduce_to_two(filter_terms(w_phase[l], widen(w_taps[l]), H_MASK));

    always_ff @(posedge clk) begin
      h1_valid[l] <= w_valid[l];
      h1_bank[l] <= w_bank[l];
      for (int i = 0; i < 2; i++)
        h1_terms[l][i] <= two[i][H_WIDTH-1:0];
    end
  end

  // Intermediate row banks: [list][bank][row], row 0 oldest. Rows 1, 3, 4 and 6 are held inverted, so
  // that the shift from one row to the next mostly needs no inverter with the kit's flop, which has only
  // an inverted output. The pattern is the same read forwards and backwards, because the vertical filter
  // mirrors its window.
  localparam logic [7:0] FLIPPED = 8'b0101_1010;

  logic [H_WIDTH-1:0] rows [2][2][8];

  for (genvar l = 0; l < 2; l++) begin : g_banks
    logic [H_WIDTH-1:0] intermediate;

    assign intermediate = h1_terms[l][0] + h1_terms[l][1];

    for (genvar b = 0; b < 2; b++) begin : g_bank
      always_ff @(posedge clk) begin
        if (h1_valid[l] && h1_bank[l] == b) begin
          for (int i = 0; i < 7; i++)
            rows[l][b][i] <= (FLIPPED[i] != FLIPPED[i+1]) ? ~rows[l][b][i+1] : rows[l][b][i+1];
          rows[l][b][7] <= FLIPPED[7] ? ~intermediate : intermediate;
        end
      end
    end
  end

  // Vertical step command, with the window choice one-hot: bank, then mirrored or not
  logic [1:0][3:0] step_window;
  logic [2:0]      step_phase;
  logic            step_list;
  logic [1:0]      step_pred;
  logic            step_full_x;

  always_ff @(posedge clk) begin
    step_window[0] <= (v_frac == 2'd3) ? 4'b0000 : 4'b0001 << {v_list, v_bank};
    step_window[1] <= (v_frac == 2'd3) ? 4'b0001 << {v_list, v_bank} : 4'b0000;
    step_phase <= 3'(decode_phase(v_frac));
    step_list <= v_list;
    step_pred <= v_pred;
    step_full_x <= v_full_x;
  end

  // Vertical filter, stage 1: window, mirrored for fraction 3, and terms to five
  logic [7:0][WIDTH-1:0]  mirrored;
  word_t                  v_constant;
  logic [4:0][WIDTH-1:0]  v1_terms;
  logic                   v1_list;
  logic [1:0]             v1_pred;

  always_comb begin
    for (int i = 0; i < 8; i++) begin
      logic [H_WIDTH-1:0] row;
      row = '0;
      for (int w = 0; w < 4; w++) begin
        row = row | ((FLIPPED[i] ? ~rows[w / 2][w % 2][i] : rows[w / 2][w % 2][i]) & {H_WIDTH{step_window[0][w]}});
        row = row | ((FLIPPED[7-i] ? ~rows[w / 2][w % 2][7-i] : rows[w / 2][w % 2][7-i])
                     & {H_WIDTH{step_window[1][w]}});
      end
      mirrored[i] = word_t'(row);
    end
    case ({step_phase[0], step_full_x})
      2'b00: v_constant = V_MIXED_OFFSET;
      2'b01: v_constant = V_MIXED;
      2'b10: v_constant = V_FULL_OFFSET;
      default: v_constant = V_FULL;
    endcase
  end

  always_ff @(posedge clk) begin
    v1_terms <= reduce_to_five(filter_terms(step_phase, mirrored, V_MASK), v_constant);
    v1_list <= step_list;
    v1_pred <= step_pred;
  end

  // Vertical filter, stage 2: sum and shift2
  logic [16:0]      v_value;
  logic [16:0]      v2_value;
  logic             v2_list;
  logic [1:0]       v2_pred;

  assign v_value = 17'((v1_terms[0] + v1_terms[1] + v1_terms[2] + v1_terms[3] + v1_terms[4]) >> 6);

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
