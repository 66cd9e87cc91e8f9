// Two-entry skid buffer whose input ready comes straight from a flip-flop.
module skid_buffer #(
  parameter int WIDTH = 34
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             in_valid,
  output logic             in_ready,
  input  logic             hold,
  input  logic [WIDTH-1:0] in_data,
  output logic             out_valid,
  input  logic             out_ready,
  output logic [WIDTH-1:0] out_data
);

  logic             head_valid;
  logic [WIDTH-1:0] head_data;
  logic             skid_valid;
  logic [WIDTH-1:0] skid_data;
  logic             accept;
  logic             pop;
  logic             head_free;
  logic             skid_valid_next;

  // Transfers
  assign accept = in_valid && in_ready;
  assign pop = out_valid && out_ready;
  assign head_free = pop || !head_valid;

  // Occupancy
  // in_ready is the complement of the skid entry, so a beat is only accepted while the skid entry is empty.
  assign skid_valid_next = (skid_valid && !pop) || (accept && !head_free);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      head_valid <= 1'b0;
      skid_valid <= 1'b0;
      in_ready <= 1'b0;
    end else begin
      head_valid <= !head_free || skid_valid || accept;
      skid_valid <= skid_valid_next;
      in_ready <= !skid_valid_next && !hold;
    end
  end

  // Data entries
  always_ff @(posedge clk) begin
    if (head_free && skid_valid) begin
      head_data <= skid_data;
    end else if (head_free && accept) begin
      head_data <= in_data;
    end
    if (accept && !head_free) begin
      skid_data <= in_data;
    end
  end

  assign out_valid = head_valid;
  assign out_data = head_data;

endmodule
