// Answering side of a four-phase handshake that hands a held word to the requesting clock domain.
module handshake_sender #(
  parameter int WIDTH = 1
) (
  input  logic             clock,
  input  logic             reset_n,
  input  logic             test_enable,
  input  logic             request,    // from the requesting domain
  output logic             acknowledge,
  input  logic [WIDTH-1:0] data,
  output logic [WIDTH-1:0] hold_data
);

  logic request_synced;
  logic capture;
  logic hold_clock;

  // REQUEST SYNCHRONIZER
  sync_2ff #(
    .RESET_VALUE (1'b0)
  ) u_request_sync (
    .clock    (clock),
    .reset_n  (reset_n),
    .data_in  (request),
    .data_out (request_synced)
  );

  // ACKNOWLEDGE
  assign capture = request_synced && !acknowledge;

  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      acknowledge <= 1'b0;
    end else begin
      acknowledge <= request_synced;
    end
  end

  // HOLDING REGISTER
  // No reset clears it, so a reset of this side alone never changes a word that the other side may be loading.
  clock_gate u_hold_gate (
    .clock       (clock),
    .reset_n     (reset_n),
    .enable      (capture),
    .test_enable (test_enable),
    .gated_clock (hold_clock)
  );

  always_ff @(posedge hold_clock) begin
    if (capture) begin
      hold_data <= data;
    end
  end

endmodule
