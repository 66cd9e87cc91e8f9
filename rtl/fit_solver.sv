// Sequential solver for the frame's gain, offset and relative correction.
module fit_solver (
  input  logic               clk,
  input  logic               rst_n,
  input  logic               test_enable,
  input  logic               solve_start,
  input  logic        [14:0] count,
  input  logic        [30:0] sum_x,
  input  logic        [30:0] sum_y,
  input  logic        [46:0] sum_xx,
  input  logic        [46:0] sum_xy,
  input  logic        [15:0] g_prev,
  input  logic signed [18:0] o_prev,
  output logic               solve_done,
  output logic        [15:0] g,
  output logic signed [18:0] o,
  output logic               degenerate,
  output logic        [15:0] g_rel,
  output logic signed [18:0] o_rel
);

  localparam logic [15:0] G_MIN = 16'd1024;
  localparam logic [15:0] UNIT_GAIN = 16'd16384;
  localparam logic [15:0] GAIN_LIMIT = 16'hFFFF;
  localparam logic signed [18:0] OFFSET_HIGH = 19'sh3FFFF;
  localparam logic signed [18:0] OFFSET_LOW = -19'sh40000;

  typedef enum logic [4:0] {
    IDLE,
    DENOMINATOR_LOAD,
    DENOMINATOR_PRODUCT,
    DENOMINATOR_SQUARE_LOAD,
    DENOMINATOR_SQUARE,
    NUMERATOR_LOAD,
    NUMERATOR_PRODUCT,
    NUMERATOR_CROSS_LOAD,
    NUMERATOR_CROSS,
    GAIN_LOAD,
    GAIN_CHECK,
    GAIN_DIVIDE,
    OFFSET_LOAD,
    OFFSET_PRODUCT,
    OFFSET_SPLIT,
    OFFSET_CHECK,
    OFFSET_DIVIDE,
    RELATIVE_LOAD,
    RELATIVE_CHECK,
    RELATIVE_DIVIDE,
    RELATIVE_PRODUCT_LOAD,
    RELATIVE_PRODUCT,
    RELATIVE_OFFSET,
    FINISH
  } phase_t;

  phase_t             phase;
  logic               gate_enable;
  logic               solver_clock;

  logic signed [63:0] accumulator;         // product sum or partial remainder
  logic        [63:0] addend;              // shifted multiplicand or divisor
  logic        [30:0] multiplier_bits;     // multiplier, LSB first, or dividend bits, MSB first
  logic        [17:0] quotient;
  logic        [4:0]  step;
  logic        [61:0] denominator;
  logic               overflow;
  logic               negative;
  logic               fit_degenerate;
  logic        [15:0] gain_work;
  logic signed [18:0] offset_work;

  logic               adding;
  logic               dividing;
  logic signed [63:0] adder_a;
  logic signed [63:0] adder_sum;
  logic               remainder_fits;
  logic               fit_defined;
  logic        [15:0] gain_value;
  logic        [15:0] relative_value;
  logic signed [18:0] offset_value;
  logic signed [63:0] offset_shifted;
  logic        [63:0] offset_magnitude;
  logic signed [21:0] relative_difference;

  // CLOCK GATE
  assign gate_enable = solve_start || solve_done || (phase != IDLE);

  clock_gate u_clock_gate (
    .clock       (clk),
    .reset_n     (rst_n),
    .enable      (gate_enable),
    .test_enable (test_enable),
    .gated_clock (solver_clock)
  );

  // SHARED ADDER
  assign adding = (phase == DENOMINATOR_PRODUCT) || (phase == NUMERATOR_PRODUCT) || (phase == RELATIVE_PRODUCT);
  assign dividing = (phase == GAIN_DIVIDE) || (phase == OFFSET_DIVIDE) || (phase == RELATIVE_DIVIDE);

  always_comb begin
    if (dividing) begin
      adder_a = {accumulator[62:0], multiplier_bits[30]};
    end else begin
      adder_a = accumulator;
    end
    if (adding) begin
      adder_sum = adder_a + $signed(addend);
    end else begin
      adder_sum = adder_a - $signed(addend);
    end
  end

  assign remainder_fits = !adder_sum[63];
  assign fit_defined = count != '0 && denominator != '0 && accumulator > 0;

  // Results of the saturating divisions
  assign gain_value = overflow ? GAIN_LIMIT : quotient[15:0];
  assign relative_value = overflow ? GAIN_LIMIT : quotient[15:0];

  always_comb begin
    if (overflow && negative) begin
      offset_value = OFFSET_LOW;
    end else if (overflow) begin
      offset_value = OFFSET_HIGH;
    end else if (negative) begin
      offset_value = ~$signed({1'b0, quotient});
    end else begin
      offset_value = $signed({1'b0, quotient});
    end
  end

  // floor(B / N) for B < 0 is ~floor(~B / N), so the division runs on a magnitude.
  assign offset_shifted = accumulator >>> 14;
  assign offset_magnitude = offset_shifted[63] ? ~offset_shifted : offset_shifted;
  assign relative_difference = 22'(offset_work) - 22'(accumulator >>> 14);

  // SEQUENCE
  always_ff @(posedge solver_clock or negedge rst_n) begin
    if (!rst_n) begin
      phase <= IDLE;
      solve_done <= 1'b0;
      g <= '0;
      o <= '0;
      degenerate <= 1'b0;
    end else begin
      solve_done <= 1'b0;
      case (phase)
        IDLE: begin
          if (solve_start) begin
            phase <= DENOMINATOR_LOAD;
          end
        end
        DENOMINATOR_LOAD: begin
          phase <= DENOMINATOR_PRODUCT;
        end
        DENOMINATOR_PRODUCT: begin
          if (step == 5'd0) begin
            phase <= DENOMINATOR_SQUARE_LOAD;
          end
        end
        DENOMINATOR_SQUARE_LOAD: begin
          phase <= DENOMINATOR_SQUARE;
        end
        DENOMINATOR_SQUARE: begin
          if (step == 5'd0) begin
            phase <= NUMERATOR_LOAD;
          end
        end
        NUMERATOR_LOAD: begin
          phase <= NUMERATOR_PRODUCT;
        end
        NUMERATOR_PRODUCT: begin
          if (step == 5'd0) begin
            phase <= NUMERATOR_CROSS_LOAD;
          end
        end
        NUMERATOR_CROSS_LOAD: begin
          phase <= NUMERATOR_CROSS;
        end
        NUMERATOR_CROSS: begin
          if (step == 5'd0) begin
            phase <= GAIN_LOAD;
          end
        end
        GAIN_LOAD: begin
          if (fit_defined) begin
            phase <= GAIN_CHECK;
          end else begin
            phase <= FINISH;
          end
        end
        GAIN_CHECK: begin
          if (remainder_fits) begin
            phase <= OFFSET_LOAD;
          end else begin
            phase <= GAIN_DIVIDE;
          end
        end
        GAIN_DIVIDE: begin
          if (step == 5'd0) begin
            phase <= OFFSET_LOAD;
          end
        end
        OFFSET_LOAD: begin
          phase <= OFFSET_PRODUCT;
        end
        OFFSET_PRODUCT: begin
          if (step == 5'd0) begin
            phase <= OFFSET_SPLIT;
          end
        end
        OFFSET_SPLIT: begin
          phase <= OFFSET_CHECK;
        end
        OFFSET_CHECK: begin
          if (remainder_fits) begin
            phase <= RELATIVE_LOAD;
          end else begin
            phase <= OFFSET_DIVIDE;
          end
        end
        OFFSET_DIVIDE: begin
          if (step == 5'd0) begin
            phase <= RELATIVE_LOAD;
          end
        end
        RELATIVE_LOAD: begin
          if (fit_degenerate) begin
            phase <= FINISH;
          end else begin
            phase <= RELATIVE_CHECK;
          end
        end
        RELATIVE_CHECK: begin
          if (remainder_fits) begin
            phase <= RELATIVE_PRODUCT_LOAD;
          end else begin
            phase <= RELATIVE_DIVIDE;
          end
        end
        RELATIVE_DIVIDE: begin
          if (step == 5'd0) begin
            phase <= RELATIVE_PRODUCT_LOAD;
          end
        end
        RELATIVE_PRODUCT_LOAD: begin
          phase <= RELATIVE_PRODUCT;
        end
        RELATIVE_PRODUCT: begin
          if (step == 5'd0) begin
            phase <= RELATIVE_OFFSET;
          end
        end
        RELATIVE_OFFSET: begin
          phase <= FINISH;
        end
        FINISH: begin
          g <= gain_work;
          o <= offset_work;
          degenerate <= fit_degenerate;
          solve_done <= 1'b1;
          phase <= IDLE;
        end
        default: begin
          phase <= IDLE;
        end
      endcase
    end
  end

  // DATAPATH
  always_ff @(posedge solver_clock) begin
    step <= step - 5'd1;
    case (phase)
      DENOMINATOR_LOAD: begin
        accumulator <= '0;
        addend <= 64'(sum_xx);
        multiplier_bits <= 31'(count);
        step <= 5'd14;
      end
      DENOMINATOR_SQUARE_LOAD: begin
        addend <= 64'(sum_x);
        multiplier_bits <= sum_x;
        step <= 5'd30;
      end
      NUMERATOR_LOAD: begin
        denominator <= accumulator[61:0];
        accumulator <= '0;
        addend <= 64'(sum_xy);
        multiplier_bits <= 31'(count);
        step <= 5'd14;
      end
      NUMERATOR_CROSS_LOAD: begin
        addend <= 64'(sum_y);
        multiplier_bits <= sum_x;
        step <= 5'd30;
      end
      DENOMINATOR_PRODUCT, DENOMINATOR_SQUARE, NUMERATOR_PRODUCT, NUMERATOR_CROSS, OFFSET_PRODUCT, RELATIVE_PRODUCT: begin
        if (multiplier_bits[0]) begin
          accumulator <= adder_sum;
        end
        addend <= addend << 1;
        multiplier_bits <= multiplier_bits >> 1;
      end
      GAIN_LOAD: begin
        // num x 2^14 / den saturates exactly when num / 4 >= den, the first remainder.
        gain_work <= '0;
        offset_work <= '0;
        fit_degenerate <= !fit_defined;
        g_rel <= UNIT_GAIN;
        o_rel <= '0;
        accumulator <= accumulator >>> 2;
        multiplier_bits <= {accumulator[1:0], 29'd0};
        addend <= 64'(denominator);
      end
      GAIN_CHECK, OFFSET_CHECK, RELATIVE_CHECK: begin
        overflow <= remainder_fits;
        step <= phase == OFFSET_CHECK ? 5'd17 : 5'd15;
      end
      GAIN_DIVIDE, OFFSET_DIVIDE, RELATIVE_DIVIDE: begin
        if (remainder_fits) begin
          accumulator <= adder_sum;
        end else begin
          accumulator <= adder_a;
        end
        quotient <= {quotient[16:0], remainder_fits};
        multiplier_bits <= multiplier_bits << 1;
      end
      OFFSET_LOAD: begin
        gain_work <= gain_value;
        if (gain_value < G_MIN) begin
          fit_degenerate <= 1'b1;
        end
        accumulator <= $signed(64'(sum_y) << 14);
        addend <= 64'(sum_x);
        multiplier_bits <= 31'(gain_value);
        step <= 5'd15;
      end
      OFFSET_SPLIT: begin
        negative <= offset_shifted[63];
        accumulator <= $signed(offset_magnitude >> 18);
        multiplier_bits <= {offset_magnitude[17:0], 13'd0};
        addend <= 64'(count);
      end
      RELATIVE_LOAD: begin
        offset_work <= offset_value;
        accumulator <= $signed(64'(gain_work >> 2));
        multiplier_bits <= {gain_work[1:0], 29'd0};
        addend <= 64'(g_prev);
      end
      RELATIVE_PRODUCT_LOAD: begin
        g_rel <= relative_value;
        accumulator <= '0;
        addend <= 64'(o_prev);
        multiplier_bits <= 31'(relative_value);
        step <= 5'd15;
      end
      RELATIVE_OFFSET: begin
        if (relative_difference > 22'(OFFSET_HIGH)) begin
          o_rel <= OFFSET_HIGH;
        end else if (relative_difference < 22'(OFFSET_LOW)) begin
          o_rel <= OFFSET_LOW;
        end else begin
          o_rel <= relative_difference[18:0];
        end
      end
      default: begin
      end
    endcase
  end

endmodule
