// Region-of-interest dose reducer with one tile buffer of four SRAM macros.
module roi_reducer_m4 (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        ring_clk,
  input  logic        ring_rst_n,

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

  output logic        dma_shift_valid,
  output logic [5:0]  dma_shift_dx,
  output logic [5:0]  dma_shift_dy,

  output logic [31:0] cmp_tdata,
  output logic        cmp_tvalid,
  output logic        cmp_tuser,
  output logic        cmp_tlast,
  input  logic        cmp_tready,

  input  logic        ring_in_valid,
  input  logic [15:0] ring_in_data,
  output logic        ring_out_valid,
  output logic [15:0] ring_out_data,

  input  logic [71:0] pt_in,
  output logic [71:0] pt_out,

  input  logic        test_mode,
  input  logic        scan_en,
  input  logic [7:0]  scan_in,
  output logic [7:0]  scan_out
);

  roi_reducer #(
    .TILE_BUFFERS (1),
    .ID           (32'h524F_4D03)
  ) u_core (
    .*
  );

endmodule
