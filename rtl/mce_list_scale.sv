// Temporal motion vector scaling for one reference list, table divide and serial multiply.
// The tx table lies outside, shared by the lanes, which look it up in different cycles.
module mce_list_scale (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        start,
  output logic        lookup,
  output logic [7:0]  lookup_magnitude,
  input  logic [14:0] lookup_quotient,
  input  logic [7:0]  td,
  input  logic [7:0]  tb,
  input  logic [13:0] mvx,
  input  logic [11:0] mvy,
  output logic        done,
  output logic [13:0] out_mvx,
  output logic [11:0] out_mvy,
  output logic        out_of_range
);

  typedef enum logic [3:0] {
    IDLE,
    LOOKUP,
    TRIPLE,
    MULTIPLY_TB,
    ROUND,
    CLIP,
    MULTIPLY_MV,
    ROUND_MV,
    CLIP_MV,
    FINISH
  } state_t;

  state_t     state;
  logic [2:0] count;
  logic       scaled;

  // operands as sign and magnitude
  logic        td_negative;
  logic        tb_negative;
  logic [7:0]  td_magnitude;
  logic [7:0]  tb_magnitude;
  logic        mvx_negative;
  logic        mvy_negative;
  logic [13:0] mvx_magnitude;
  logic [13:0] mvy_magnitude;
  logic [15:0] mvx_triple;
  logic [15:0] mvy_triple;
  logic [8:0]  td_abs;
  logic [8:0]  tb_abs;

  assign td_abs = td[7] ? 9'(-$signed({td[7], td})) : {1'b0, td};
  assign tb_abs = tb[7] ? 9'(-$signed({tb[7], tb})) : {1'b0, tb};

  // tx = (16384 + |td| / 2) / |td| and its triple
  logic [14:0] quotient;
  logic [16:0] quotient_triple;

  assign lookup = (state == LOOKUP);
  assign lookup_magnitude = td_magnitude;

  // radix-4 steps, most significant digit first
  logic [22:0] product_tb;
  logic [16:0] step_tb;
  logic [16:0] step_tb_q;
  logic [1:0]  digit_tb;

  assign digit_tb = tb_magnitude[7:6];

  always_comb begin
    case (digit_tb)
      2'd1: step_tb = {2'b0, quotient};
      2'd2: step_tb = {1'b0, quotient, 1'b0};
      2'd3: step_tb = quotient_triple;
      default: step_tb = '0;
    endcase
  end

  logic        scale_negative;
  logic [13:0] scale_magnitude;
  logic [15:0] scale_rounded;
  logic [26:0] product_x;
  logic [26:0] product_y;
  logic [1:0]  digit_scale;
  logic [15:0] step_x;
  logic [15:0] step_y;
  logic [15:0] step_x_q;
  logic [15:0] step_y_q;

  assign digit_scale = scale_magnitude[13:12];

  always_comb begin
    case (digit_scale)
      2'd1: begin
        step_x = {2'b0, mvx_magnitude};
        step_y = {2'b0, mvy_magnitude};
      end
      2'd2: begin
        step_x = {1'b0, mvx_magnitude, 1'b0};
        step_y = {1'b0, mvy_magnitude, 1'b0};
      end
      2'd3: begin
        step_x = mvx_triple;
        step_y = mvy_triple;
      end
      default: begin
        step_x = '0;
        step_y = '0;
      end
    endcase
  end

  // final rounding; the standard clips to 16 bits before the word's range check
  logic [18:0] rounded_x;
  logic [18:0] rounded_y;
  logic [18:0] magnitude_x;
  logic [18:0] magnitude_y;
  logic        negative_x;
  logic        negative_y;
  logic        range_x;
  logic        range_y;

  assign negative_x = scale_negative ^ mvx_negative;
  assign negative_y = scale_negative ^ mvy_negative;
  assign rounded_x = product_x[18:0];
  assign rounded_y = product_y[18:0];
  assign magnitude_x = (rounded_x > 19'd32767) ? (negative_x ? 19'd32768 : 19'd32767) : rounded_x;
  assign magnitude_y = (rounded_y > 19'd32767) ? (negative_y ? 19'd32768 : 19'd32767) : rounded_y;
  assign range_x = negative_x ? (magnitude_x > 19'd8192) : (magnitude_x > 19'd8191);
  assign range_y = negative_y ? (magnitude_y > 19'd2048) : (magnitude_y > 19'd2047);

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
            mvx_magnitude <= mvx;
            mvy_magnitude <= {{2{mvy[11]}}, mvy};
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

        // the vectors arrive raw and become magnitudes here
        LOOKUP: begin
          quotient <= lookup_quotient;
          mvx_magnitude <= mvx_negative ? 14'(-$signed(mvx_magnitude)) : mvx_magnitude;
          mvy_magnitude <= mvy_negative ? 14'(-$signed(mvy_magnitude)) : mvy_magnitude;
          state <= TRIPLE;
        end

        TRIPLE: begin
          quotient_triple <= {2'b0, quotient} + {1'b0, quotient, 1'b0};
          mvx_triple <= {2'b0, mvx_magnitude} + {1'b0, mvx_magnitude, 1'b0};
          mvy_triple <= {2'b0, mvy_magnitude} + {1'b0, mvy_magnitude, 1'b0};
          product_tb <= '0;
          count <= 3'd4;
          state <= MULTIPLY_TB;
        end

        // as for the vectors, a digit's multiple is registered a cycle before it is added
        MULTIPLY_TB: begin
          step_tb_q <= step_tb;
          if (count != 3'd4) begin
            product_tb <= {product_tb[20:0], 2'b00} + 23'(step_tb_q);
          end
          tb_magnitude <= {tb_magnitude[5:0], 2'b00};
          count <= count - 3'd1;
          if (count == 3'd0) begin
            state <= ROUND;
          end
        end

        // (tb * tx + 32) >> 6 on the magnitude: +32 for a positive product, +31 for a negative one
        ROUND: begin
          scale_negative <= tb_negative ^ td_negative;
          scale_rounded <= 16'(({1'b0, product_tb} + ((tb_negative ^ td_negative) ? 24'd31 : 24'd32)) >> 6);
          state <= CLIP;
        end

        CLIP: begin
          if (scale_negative && scale_rounded > 16'd4096) begin
            scale_magnitude <= 14'd4096;
          end else if (!scale_negative && scale_rounded > 16'd4095) begin
            scale_magnitude <= 14'd4095;
          end else begin
            scale_magnitude <= scale_rounded[13:0];
          end
          product_x <= '0;
          product_y <= '0;
          count <= 3'd7;
          state <= MULTIPLY_MV;
        end

        // the partial products of a digit are registered a cycle before they are added
        MULTIPLY_MV: begin
          step_x_q <= step_x;
          step_y_q <= step_y;
          scale_magnitude <= {scale_magnitude[11:0], 2'b00};
          if (count != 3'd7) begin
            product_x <= {product_x[24:0], 2'b00} + 27'(step_x_q);
            product_y <= {product_y[24:0], 2'b00} + 27'(step_y_q);
          end
          count <= count - 3'd1;
          if (count == 3'd0) begin
            state <= ROUND_MV;
          end
        end

        // the products are rounded and then clipped in place, and signed in the last step
        ROUND_MV: begin
          product_x <= (product_x + 27'd127) >> 8;
          product_y <= (product_y + 27'd127) >> 8;
          state <= CLIP_MV;
        end

        CLIP_MV: begin
          product_x <= {8'd0, magnitude_x};
          product_y <= {8'd0, magnitude_y};
          out_of_range <= range_x || range_y;
          state <= FINISH;
        end

        FINISH: begin
          if (scaled) begin
            out_mvx <= negative_x ? -product_x[13:0] : product_x[13:0];
            out_mvy <= negative_y ? -product_y[11:0] : product_y[11:0];
          end
          done <= 1'b1;
          state <= IDLE;
        end

        default: state <= IDLE;
      endcase
    end
  end

endmodule
