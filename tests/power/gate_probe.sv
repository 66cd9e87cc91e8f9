// Counts the cycles in which a clock gate is open, over the whole run and in each pass.
module gate_probe (
  input logic clock,
  input logic gate_open
);

  longint cycles;
  longint opened;
  longint tile_cycles;
  longint tile_opened;
  longint stitch_cycles;
  longint stitch_opened;
  logic   tile_pass;
  logic   stitch_pass;

  // Pass from the sequencer's frame state: START, TILES and SOLVE, then SHIFT, STITCH and DRAIN
  assign tile_pass = roi_reducer_tb.dut.u_sequencer.state inside {4'd2, 4'd3, 4'd4};
  assign stitch_pass = roi_reducer_tb.dut.u_sequencer.state inside {4'd5, 4'd6, 4'd7};

  initial begin
    cycles = 0;
    opened = 0;
    tile_cycles = 0;
    tile_opened = 0;
    stitch_cycles = 0;
    stitch_opened = 0;
  end

  always @(posedge roi_reducer_tb.dut.clk) begin
    if (roi_reducer_tb.dut.rst_n === 1'b1) begin
      cycles <= cycles + 1;
      opened <= opened + longint'(gate_open === 1'b1);
      if (tile_pass) begin
        tile_cycles <= tile_cycles + 1;
        tile_opened <= tile_opened + longint'(gate_open === 1'b1);
      end
      if (stitch_pass) begin
        stitch_cycles <= stitch_cycles + 1;
        stitch_opened <= stitch_opened + longint'(gate_open === 1'b1);
      end
    end
  end

  final begin
    $display("GATE %m cycles %0d open %0d tile %0d %0d stitch %0d %0d", cycles, opened, tile_cycles, tile_opened,
             stitch_cycles, stitch_opened);
  end

endmodule

bind clock_gate gate_probe u_probe (
  .clock     (clock),
  .gate_open (gate_open || test_enable)
);
