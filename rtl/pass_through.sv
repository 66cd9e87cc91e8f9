// Pass-through bus delayed by two clk registers.
module pass_through (
  input  logic        clk,
  input  logic [71:0] pt_in,
  output logic [71:0] pt_out
);

  // The first stage sits at the input pins and the second at the output pins, so neither has a reset
  logic [71:0] stage_1;
  logic [71:0] stage_2;

  always_ff @(posedge clk) begin
    stage_1 <= pt_in;
    stage_2 <= stage_1;
  end

  assign pt_out = stage_2;

endmodule
