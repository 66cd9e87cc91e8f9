// Requesting side of a four-phase handshake that loads a word held in the other clock domain.
module handshake_requester #(
  parameter int WIDTH      = 1,
  parameter bit CLEAR_DATA = 1'b0
) (
  input  logic             clock,
  input  logic             reset_n,
  input  logic             test_enable,
  input  logic             start,        // pulse, or held high for back-to-back transfers
  output logic             request,
  input  logic             acknowledge,  // from the answering domain
  input  logic [WIDTH-1:0] hold_data,    // answering domain's holding register
  output logic [WIDTH-1:0] data,
  output logic             done
);

  logic acknowledge_synced;
  logic acknowledge_last;
  logic pending;
  logic raise;
  logic load;
  logic data_clock;

  // ACKNOWLEDGE SYNCHRONIZER
  // It resets to 1, so an acknowledge left over from before a reset of this side must first be seen low.
  sync_2ff #(
    .RESET_VALUE (1'b1)
  ) u_acknowledge_sync (
    .clock    (clock),
    .reset_n  (reset_n),
    .data_in  (acknowledge),
    .data_out (acknowledge_synced)
  );

  // REQUEST CONTROL
  // A new request waits for two low samples of the acknowledge. After a reset shorter than the minimum, the
  // answer to a request cut short can still be on its way, and one low sample would let a new request take it.
  assign raise = pending && !request && !acknowledge_synced && !acknowledge_last;
  assign load = request && acknowledge_synced && !acknowledge_last;

  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      acknowledge_last <= 1'b1;
      pending <= 1'b0;
      request <= 1'b0;
      done <= 1'b0;
    end else begin
      acknowledge_last <= acknowledge_synced;
      pending <= start || (pending && !raise);
      if (raise) begin
        request <= 1'b1;
      end else if (load) begin
        request <= 1'b0;
      end
      done <= load;
    end
  end

  // RECEIVED WORD
  // Loaded on the rising edge of the synchronized acknowledge only, when the holding register has settled.
  clock_gate u_data_gate (
    .clock       (clock),
    .reset_n     (reset_n),
    .enable      (load),
    .test_enable (test_enable),
    .gated_clock (data_clock)
  );

  generate
    if (CLEAR_DATA) begin : g_cleared
      always_ff @(posedge data_clock or negedge reset_n) begin
        if (!reset_n) begin
          data <= '0;
        end else if (load) begin
          data <= hold_data;
        end
      end
    end else begin : g_kept
      always_ff @(posedge data_clock) begin
        if (load) begin
          data <= hold_data;
        end
      end
    end
  endgenerate

endmodule
