// Signed by unsigned multiplier in two register stages.
module pipelined_multiplier #(
  parameter int SIGNED_WIDTH = 17,
  parameter int UNSIGNED_WIDTH = 16,
  parameter int DROP_BITS = 0,
  parameter int RESULT_WIDTH = SIGNED_WIDTH + UNSIGNED_WIDTH - DROP_BITS
) (
  input  logic                             clk,
  input  logic signed [SIGNED_WIDTH-1:0]   multiplicand,
  input  logic        [UNSIGNED_WIDTH-1:0] multiplier,
  output logic signed [RESULT_WIDTH-1:0]   product
);

  localparam int LOW_WIDTH = UNSIGNED_WIDTH / 2;
  localparam int HIGH_WIDTH = UNSIGNED_WIDTH - LOW_WIDTH;
  localparam int LOW_PRODUCT_WIDTH = SIGNED_WIDTH + LOW_WIDTH;
  localparam int HIGH_PRODUCT_WIDTH = SIGNED_WIDTH + HIGH_WIDTH;
  localparam int FULL_WIDTH = SIGNED_WIDTH + UNSIGNED_WIDTH;

  logic signed [LOW_PRODUCT_WIDTH-1:0]  partial_low;
  logic signed [HIGH_PRODUCT_WIDTH-1:0] partial_high;
  logic signed [FULL_WIDTH-1:0]         full_product;

  // PARTIAL PRODUCTS
  always_ff @(posedge clk) begin
    partial_low <= LOW_PRODUCT_WIDTH'(multiplicand) * LOW_PRODUCT_WIDTH'($signed({1'b0, multiplier[LOW_WIDTH-1:0]}));
    partial_high <= HIGH_PRODUCT_WIDTH'(multiplicand) * HIGH_PRODUCT_WIDTH'($signed({1'b0, multiplier[UNSIGNED_WIDTH-1:LOW_WIDTH]}));
  end

  // FINAL SUM
  assign full_product = FULL_WIDTH'(partial_low) + (FULL_WIDTH'(partial_high) <<< LOW_WIDTH);

  always_ff @(posedge clk) begin
    product <= RESULT_WIDTH'(full_product >>> DROP_BITS);
  end

endmodule
