// Two-entry skid buffer whose input ready comes straight from a flip-flop.
module skid_buffer #(
  parameter int WIDTH = 34,
  parameter bit IN_VALID_REGISTERED = 1'b0   // in_valid comes straight from a flip-flop
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             test_enable,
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
  logic             arrival;             // a beat may be accepted
  logic             head_enable;
  logic             skid_enable;
  logic             head_clock;
  logic             skid_clock;

  // TRANSFERS
  assign accept = in_valid && in_ready;
  assign pop = out_valid && out_ready;
  assign head_free = pop || !head_valid;

  // OCCUPANCY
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

  // DATA GATES
  // An in_valid from a port stays out of the enables, because the gates see the clock before the entries do.
  if (IN_VALID_REGISTERED) begin : g_registered_valid
    assign arrival = in_valid && in_ready;
  end else begin : g_port_valid
    assign arrival = in_ready;
  end

  assign head_enable = skid_valid || arrival;
  assign skid_enable = arrival && head_valid;

  clock_gate u_head_gate (
    .clock       (clk),
    .reset_n     (rst_n),
    .enable      (head_enable),
    .test_enable (test_enable),
    .gated_clock (head_clock)
  );

  clock_gate u_skid_gate (
    .clock       (clk),
    .reset_n     (rst_n),
    .enable      (skid_enable),
    .test_enable (test_enable),
    .gated_clock (skid_clock)
  );

  // DATA ENTRIES
  always_ff @(posedge head_clock) begin
    if (head_free && skid_valid) begin
      head_data <= skid_data;
    end else if (head_free && accept) begin
      head_data <= in_data;
    end
  end

  always_ff @(posedge skid_clock) begin
    if (accept && !head_free) begin
      skid_data <= in_data;
    end
  end

  assign out_valid = head_valid;
  assign out_data = head_data;

endmodule
