// One SAD lane, which scores one candidate shift per round and keeps its best candidate.
module sad_lane (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        test_enable,
  input  logic        lane_valid,        // the pixel at the lane input belongs to a candidate below 289
  input  logic [15:0] live_pixel,
  input  logic [15:0] tap_pixel,
  input  logic        accumulate_first,
  input  logic        compare,
  input  logic        compare_first,
  input  logic [3:0]  compare_round,
  input  logic        chain_shift,       // take the next lane's best, one lane toward lane 0
  input  logic [25:0] chain_sad,
  input  logic [3:0]  chain_round,
  input  logic        chain_tie,
  output logic [25:0] best_sad,
  output logic [3:0]  best_round,
  output logic        best_tie
);

  logic        valid_1;
  logic        valid_2;
  logic        lane_clock;
  logic [15:0] difference;
  logic [25:0] sum;

  // CLOCK GATE
  // The gate stays open for two cycles after the last valid pixel, for its accumulate and the compare,
  // and while the reduction chain shifts.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      valid_1 <= 1'b0;
      valid_2 <= 1'b0;
    end else begin
      valid_1 <= lane_valid;
      valid_2 <= valid_1;
    end
  end

  clock_gate u_clock_gate (
    .clock       (clk),
    .reset_n     (rst_n),
    .enable      (lane_valid || valid_1 || valid_2 || chain_shift),
    .test_enable (test_enable),
    .gated_clock (lane_clock)
  );

  // ABSOLUTE DIFFERENCE
  always_ff @(posedge lane_clock) begin
    if (live_pixel >= tap_pixel) begin
      difference <= live_pixel - tap_pixel;
    end else begin
      difference <= tap_pixel - live_pixel;
    end
  end

  // ACCUMULATE
  always_ff @(posedge lane_clock) begin
    if (accumulate_first) begin
      sum <= {10'd0, difference};
    end else begin
      sum <= sum + {10'd0, difference};
    end
  end

  // BEST CANDIDATE
  // Rounds come in candidate order, so an equal sum keeps the earlier round and marks a tie.
  always_ff @(posedge lane_clock) begin
    if (compare) begin
      if (compare_first || sum < best_sad) begin
        best_sad <= sum;
        best_round <= compare_round;
        best_tie <= 1'b0;
      end else if (sum == best_sad) begin
        best_tie <= 1'b1;
      end
    end else if (chain_shift) begin
      best_sad <= chain_sad;
      best_round <= chain_round;
      best_tie <= chain_tie;
    end
  end

endmodule
