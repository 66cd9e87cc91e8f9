// Integrated clock gate wrapping the kit's scan-enabled gating cell.
module clock_gate (
  input  logic clock,
  input  logic reset_n,
  input  logic enable,
  input  logic test_enable,
  output logic gated_clock
);

  logic gate_open;

  // The gate stays open in reset, so that every register behind it is cleared by clock edges too
  assign gate_open = enable || !reset_n;

  sky130_fd_sc_hd__sdlclkp_2 u_cell (
    .CLK  (clock),
    .GATE (gate_open),
    .SCE  (test_enable),
    .GCLK (gated_clock)
  );

endmodule
