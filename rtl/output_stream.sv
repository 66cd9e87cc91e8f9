// Compositor output skid buffer.
module output_stream (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        test_enable,

  input  logic        in_valid,
  output logic        in_ready,
  input  logic [31:0] in_data,
  input  logic        in_user,
  input  logic        in_last,

  output logic [31:0] cmp_tdata,
  output logic        cmp_tvalid,
  output logic        cmp_tuser,
  output logic        cmp_tlast,
  input  logic        cmp_tready,

  output logic        empty
);

  logic buffered_user;
  logic buffered_last;

  // The stitch pipeline sees a registered ready, so cmp_tready only reaches the two entries here.
  skid_buffer #(
    .WIDTH               (34),
    .IN_VALID_REGISTERED (1'b1)
  ) u_buffer (
    .clk         (clk),
    .rst_n       (rst_n),
    .test_enable (test_enable),
    .hold        (1'b0),
    .in_valid    (in_valid),
    .in_ready    (in_ready),
    .in_data     ({in_last, in_user, in_data}),
    .out_valid   (cmp_tvalid),
    .out_ready   (cmp_tready),
    .out_data    ({buffered_last, buffered_user, cmp_tdata})
  );

  // Side-band bits are held low between beats, since the data entries have no reset
  assign cmp_tuser = cmp_tvalid && buffered_user;
  assign cmp_tlast = cmp_tvalid && buffered_last;

  // The skid entry is only filled behind a held beat, so an empty head means an empty buffer.
  assign empty = !cmp_tvalid;

endmodule
