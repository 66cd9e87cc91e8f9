// Integrated clock gate wrapping the kit's scan-enabled gating cell.
module clock_gate (
  input  logic clock,
  input  logic enable,
  input  logic test_enable,
  output logic gated_clock
);

  sky130_fd_sc_hd__sdlclkp_2 u_cell (
    .CLK  (clock),
    .GATE (enable),
    .SCE  (test_enable),
    .GCLK (gated_clock)
  );

endmodule
