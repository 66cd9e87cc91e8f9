// Single-port 512 x 32 memory on port 0 of the kit's dual-port SRAM macro.
module sram_512x32 (
  input  logic        clk,
  input  logic        enable,
  input  logic        write,
  input  logic [3:0]  mask,
  input  logic [8:0]  address,
  input  logic [31:0] write_data,
  output logic [31:0] read_data
);

  logic [31:0] unused_port_1_data;

  // Port 1 is tied off so that the macro has one active edge
  sky130_sram_2kbyte_1rw1r_32x512_8 #(
    .VERBOSE (0)
  ) u_macro (
    .clk0   (clk),
    .csb0   (~enable),
    .web0   (~write),
    .wmask0 (mask),
    .addr0  (address),
    .din0   (write_data),
    .dout0  (read_data),
    .clk1   (1'b0),
    .csb1   (1'b1),
    .addr1  (9'd0),
    .dout1  (unused_port_1_data)
  );

endmodule
