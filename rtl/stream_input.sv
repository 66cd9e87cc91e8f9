// Input skid buffers for the live and reference DMA streams.
module stream_input (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        test_enable,

  input  logic [31:0] dma_live_tdata,
  input  logic        dma_live_tvalid,
  input  logic        dma_live_tuser,
  input  logic        dma_live_tlast,
  output logic        dma_live_tready,

  input  logic [31:0] dma_ref_tdata,
  input  logic        dma_ref_tvalid,
  input  logic        dma_ref_tuser,
  input  logic        dma_ref_tlast,
  output logic        dma_ref_tready,

  output logic        live_head_valid,
  output logic [31:0] live_head_data,
  output logic        live_head_user,
  output logic        live_head_last,
  input  logic        live_head_pop,

  output logic        ref_head_valid,
  output logic [31:0] ref_head_data,
  output logic        ref_head_user,
  output logic        ref_head_last,
  input  logic        ref_head_pop,

  input  logic        live_hold,
  input  logic        ref_hold
);

  // LIVE STREAM
  skid_buffer #(
    .WIDTH (34)
  ) u_live_buffer (
    .clk         (clk),
    .rst_n       (rst_n),
    .test_enable (test_enable),
    .in_valid    (dma_live_tvalid),
    .in_ready    (dma_live_tready),
    .hold        (live_hold),
    .in_data     ({dma_live_tlast, dma_live_tuser, dma_live_tdata}),
    .out_valid   (live_head_valid),
    .out_ready   (live_head_pop),
    .out_data    ({live_head_last, live_head_user, live_head_data})
  );

  // REFERENCE STREAM
  skid_buffer #(
    .WIDTH (34)
  ) u_ref_buffer (
    .clk         (clk),
    .rst_n       (rst_n),
    .test_enable (test_enable),
    .in_valid    (dma_ref_tvalid),
    .in_ready    (dma_ref_tready),
    .hold        (ref_hold),
    .in_data     ({dma_ref_tlast, dma_ref_tuser, dma_ref_tdata}),
    .out_valid   (ref_head_valid),
    .out_ready   (ref_head_pop),
    .out_data    ({ref_head_last, ref_head_user, ref_head_data})
  );

endmodule
