// One bit of the revision identification, taken from a tie cell that a metal change can rewire.
module identification_bit #(
  parameter bit VALUE = 1'b0
) (
  output logic value
);

  logic high;
  logic low;

  // Both outputs stay in the layout, so the other value is one via and wire away
  sky130_fd_sc_hd__conb_1 u_cell (
    .HI (high),
    .LO (low)
  );

  assign value = VALUE ? high : low;

endmodule
