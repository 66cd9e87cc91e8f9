// Stitch arithmetic for one output pixel.
module stitch_pixel (
  input  logic               clk,
  input  logic        [15:0] live_pixel,
  input  logic        [15:0] persisted_pixel,
  input  logic               in_region,
  input  logic        [6:0]  seam_weight,      // two cycles behind its pixel
  input  logic        [15:0] dose_gain,
  input  logic        [15:0] g_rel,
  input  logic signed [18:0] o_rel,
  input  logic        [8:0]  alpha,
  output logic        [15:0] out_pixel
);

  localparam logic [15:0] UNIT_GAIN = 16'd4096;

  logic        [15:0] gain;
  logic        [19:0] equalized_product;
  logic        [17:0] predicted_product;
  logic signed [19:0] predicted_sum;
  logic        [15:0] equalized_3;
  logic        [15:0] predicted_3;
  logic signed [16:0] difference_4;
  logic        [15:0] equalized_4;
  logic signed [16:0] difference_5;
  logic        [15:0] equalized_5;
  logic signed [16:0] difference_6;
  logic        [15:0] equalized_6;
  logic signed [16:0] blend_step;
  logic signed [16:0] seam_difference_7;
  logic        [15:0] equalized_7;
  logic        [15:0] equalized_8;
  logic        [15:0] equalized_9;
  logic        [15:0] seam_step;         // modulo 2^16, since the output lies in 0 .. 65535
  logic        [6:0]  seam_weight_3;
  logic        [6:0]  seam_weight_4;
  logic        [6:0]  seam_weight_5;
  logic        [6:0]  seam_weight_6;
  logic        [6:0]  seam_weight_7;

  // EQUALIZE AND PREDICT
  // Inside the region the gain is forced to 1.0 and the seam weight is 0, so the ramp returns the live pixel.
  assign gain = in_region ? UNIT_GAIN : dose_gain;

  pipelined_multiplier #(
    .SIGNED_WIDTH   (17),
    .UNSIGNED_WIDTH (16),
    .DROP_BITS      (12),
    .RESULT_WIDTH   (20)
  ) u_equalize (
    .clk          (clk),
    .multiplicand ({1'b0, live_pixel}),
    .multiplier   (gain),
    .product      (equalized_product)
  );

  pipelined_multiplier #(
    .SIGNED_WIDTH   (17),
    .UNSIGNED_WIDTH (16),
    .DROP_BITS      (14),
    .RESULT_WIDTH   (18)
  ) u_predict (
    .clk          (clk),
    .multiplicand ({1'b0, persisted_pixel}),
    .multiplier   (g_rel),
    .product      (predicted_product)
  );

  // Clamps
  assign predicted_sum = $signed({2'b00, predicted_product}) + 20'(o_rel);

  always_ff @(posedge clk) begin
    if (equalized_product[19:16] != 4'd0) begin
      equalized_3 <= 16'hFFFF;
    end else begin
      equalized_3 <= equalized_product[15:0];
    end
    if (predicted_sum < 0) begin
      predicted_3 <= 16'd0;
    end else if (predicted_sum > 20'sd65535) begin
      predicted_3 <= 16'hFFFF;
    end else begin
      predicted_3 <= predicted_sum[15:0];
    end
  end

  // BLEND
  always_ff @(posedge clk) begin
    difference_4 <= $signed({1'b0, equalized_3}) - $signed({1'b0, predicted_3});
    equalized_4 <= equalized_3;
    difference_5 <= difference_4;
    equalized_5 <= equalized_4;
    difference_6 <= difference_5;
    equalized_6 <= equalized_5;
  end

  pipelined_multiplier #(
    .SIGNED_WIDTH   (17),
    .UNSIGNED_WIDTH (9),
    .DROP_BITS      (8),
    .RESULT_WIDTH   (17)
  ) u_blend (
    .clk          (clk),
    .multiplicand (difference_4),
    .multiplier   (alpha),
    .product      (blend_step)
  );

  // SEAM RAMP
  // blend - eq is taken as floor(alpha x (eq - pred) / 2^8) - (eq - pred), so no blend register is needed.
  always_ff @(posedge clk) begin
    seam_weight_3 <= seam_weight;
    seam_weight_4 <= seam_weight_3;
    seam_weight_5 <= seam_weight_4;
    seam_weight_6 <= seam_weight_5;
    seam_weight_7 <= seam_weight_6;
    seam_difference_7 <= blend_step - difference_6;
    equalized_7 <= equalized_6;
    equalized_8 <= equalized_7;
    equalized_9 <= equalized_8;
  end

  pipelined_multiplier #(
    .SIGNED_WIDTH   (17),
    .UNSIGNED_WIDTH (7),
    .DROP_BITS      (6),
    .RESULT_WIDTH   (16)
  ) u_seam (
    .clk          (clk),
    .multiplicand (seam_difference_7),
    .multiplier   (seam_weight_7),
    .product      (seam_step)
  );

  // OUTPUT
  always_ff @(posedge clk) begin
    out_pixel <= equalized_9 + seam_step;
  end

endmodule
