// Temporal motion vector scaling for one reference list, table divide and serial multiply
module mce_list_scale (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        start,
  input  logic [7:0]  td,
  input  logic [7:0]  tb,
  input  logic [13:0] mvx,
  input  logic [11:0] mvy,
  output logic        done,
  output logic [13:0] out_mvx,
  output logic [11:0] out_mvy,
  output logic        out_of_range
);

  typedef enum logic [2:0] {
    IDLE,
    LOOKUP,
    MULTIPLY_TB,
    ROUND,
    CLIP,
    MULTIPLY_MV,
    FINISH
  } state_t;

  state_t state;
  logic [3:0] count;
  logic       scaled;

  // operands
  logic        td_negative;
  logic        tb_negative;
  logic [7:0]  td_magnitude;
  logic [7:0]  tb_magnitude;
  logic        mvx_negative;
  logic        mvy_negative;
  logic [13:0] mvx_magnitude;
  logic [13:0] mvy_magnitude;

  // tx = (16384 + |td| / 2) / |td| from a table, the sign applied later
  logic [14:0] quotient;
  logic [14:0] quotient_table;

  always_comb begin
    quotient_table = '0;
    for (int d = 1; d <= 128; d++) begin
      if (td_magnitude == 8'(d)) begin
        quotient_table = 15'((16384 + d / 2) / d);
      end
    end
  end

  // products
  logic [22:0] product_tb;
  logic [23:0] rounded;
  logic        scale_negative;
  logic [12:0] scale_magnitude;
  logic [26:0] product_x;
  logic [26:0] product_y;

  logic [8:0]  td_abs;
  logic [8:0]  tb_abs;

  assign td_abs = td[7] ? 9'(-$signed({td[7], td})) : {1'b0, td};
  assign tb_abs = tb[7] ? 9'(-$signed({tb[7], tb})) : {1'b0, tb};

  // radix-4 digits of the multipliers, most significant first
  logic [1:0]  digit_tb;
  logic [1:0]  digit_x;
  logic [1:0]  digit_y;
  logic [16:0] step_tb;
  logic [14:0] step_x;
  logic [14:0] step_y;

  assign digit_tb = tb_magnitude[7:6];
  assign digit_x = mvx_magnitude[13:12];
  assign digit_y = mvy_magnitude[13:12];

  always_comb begin
    step_tb = '0;
    case (digit_tb)
      2'd1: step_tb = {2'b0, quotient};
      2'd2: step_tb = {1'b0, quotient, 1'b0};
      2'd3: step_tb = {2'b0, quotient} + {1'b0, quotient, 1'b0};
      default: step_tb = '0;
    endcase
    step_x = '0;
    case (digit_x)
      2'd1: step_x = {2'b0, scale_magnitude};
      2'd2: step_x = {1'b0, scale_magnitude, 1'b0};
      2'd3: step_x = {2'b0, scale_magnitude} + {1'b0, scale_magnitude, 1'b0};
      default: step_x = '0;
    endcase
    step_y = '0;
    case (digit_y)
      2'd1: step_y = {2'b0, scale_magnitude};
      2'd2: step_y = {1'b0, scale_magnitude, 1'b0};
      2'd3: step_y = {2'b0, scale_magnitude} + {1'b0, scale_magnitude, 1'b0};
      default: step_y = '0;
    endcase
  end

  // rounding of tb * tx to the distance scale factor
  logic [23:0] rounded_shift;
  logic        rounded_low;
  logic        rounded_high;

  assign rounded_shift = {{6{rounded[23]}}, rounded[23:6]};
  assign rounded_low = rounded[23] && (rounded_shift < 24'hfff000);
  assign rounded_high = !rounded[23] && (rounded_shift > 24'h000fff);

  // final rounding of the scaled vector
  logic [18:0] magnitude_x;
  logic [18:0] magnitude_y;
  logic        range_x;
  logic        range_y;

  logic [18:0] rounded_x;
  logic [18:0] rounded_y;

  // the standard clips to 16 bits before the word's range check
  assign rounded_x = 19'((product_x + 27'd127) >> 8);
  assign rounded_y = 19'((product_y + 27'd127) >> 8);
  assign magnitude_x = (rounded_x > 19'd32767) ? ((scale_negative ^ mvx_negative) ? 19'd32768 : 19'd32767) : rounded_x;
  assign magnitude_y = (rounded_y > 19'd32767) ? ((scale_negative ^ mvy_negative) ? 19'd32768 : 19'd32767) : rounded_y;
  assign range_x = (scale_negative ^ mvx_negative) ? (magnitude_x > 19'd8192) : (magnitude_x > 19'd8191);
  assign range_y = (scale_negative ^ mvy_negative) ? (magnitude_y > 19'd2048) : (magnitude_y > 19'd2047);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state <= IDLE;
      done <= 1'b0;
    end else begin
      case (state)
        IDLE: begin
          if (start) begin
            done <= 1'b0;
            td_negative <= td[7];
            tb_negative <= tb[7];
            td_magnitude <= td_abs[7:0];
            tb_magnitude <= tb_abs[7:0];
            mvx_negative <= mvx[13];
            mvy_negative <= mvy[11];
            mvx_magnitude <= mvx[13] ? 14'(-$signed(mvx)) : mvx;
            mvy_magnitude <= mvy[11] ? 14'(-$signed({{2{mvy[11]}}, mvy})) : {2'b0, mvy};
            out_of_range <= 1'b0;
            scaled <= !(td == tb || td == 8'd0);
            if (td == tb || td == 8'd0) begin
              out_mvx <= mvx;
              out_mvy <= mvy;
              state <= FINISH;
            end else begin
              state <= LOOKUP;
            end
          end
        end

        LOOKUP: begin
          quotient <= quotient_table;
          product_tb <= '0;
          count <= 4'd3;
          state <= MULTIPLY_TB;
        end

        MULTIPLY_TB: begin
          product_tb <= {product_tb[20:0], 2'b00} + 23'(step_tb);
          tb_magnitude <= {tb_magnitude[5:0], 2'b00};
          if (count == 4'd0) begin
            state <= ROUND;
          end else begin
            count <= count - 4'd1;
          end
        end

        ROUND: begin
          if (tb_negative ^ td_negative) begin
            rounded <= 24'd32 - {1'b0, product_tb};
          end else begin
            rounded <= {1'b0, product_tb} + 24'd32;
          end
          state <= CLIP;
        end

        CLIP: begin
          if (rounded_low) begin
            scale_negative <= 1'b1;
            scale_magnitude <= 13'd4096;
          end else if (rounded_high) begin
            scale_negative <= 1'b0;
            scale_magnitude <= 13'd4095;
          end else if (rounded_shift[23]) begin
            scale_negative <= 1'b1;
            scale_magnitude <= 13'(-rounded_shift);
          end else begin
            scale_negative <= 1'b0;
            scale_magnitude <= rounded_shift[12:0];
          end
          product_x <= '0;
          product_y <= '0;
          count <= 4'd6;
          state <= MULTIPLY_MV;
        end

        MULTIPLY_MV: begin
          product_x <= {product_x[24:0], 2'b00} + 27'(step_x);
          product_y <= {product_y[24:0], 2'b00} + 27'(step_y);
          mvx_magnitude <= {mvx_magnitude[11:0], 2'b00};
          mvy_magnitude <= {mvy_magnitude[11:0], 2'b00};
          count <= count - 4'd1;
          if (count == 4'd0) begin
            state <= FINISH;
          end
        end

        FINISH: begin
          if (scaled) begin
            out_mvx <= (scale_negative ^ mvx_negative) ? 14'(-magnitude_x) : magnitude_x[13:0];
            out_mvy <= (scale_negative ^ mvy_negative) ? 12'(-magnitude_y) : magnitude_y[11:0];
            out_of_range <= range_x || range_y;
          end
          done <= 1'b1;
          state <= IDLE;
        end

        default: state <= IDLE;
      endcase
    end
  end

endmodule
