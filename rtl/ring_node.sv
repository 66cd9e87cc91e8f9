// Register ring node that serves packets addressed to RING_NODE with a fixed latency of three ring_clk cycles.
module ring_node #(
  parameter int RING_NODE = 1
) (
  input  logic        ring_clk,
  input  logic        ring_rst_n,
  input  logic        test_enable,

  input  logic        ring_in_valid,
  input  logic [15:0] ring_in_data,
  output logic        ring_out_valid,
  output logic [15:0] ring_out_data,

  output logic [7:0]  read_address,
  input  logic [31:0] read_data,
  output logic        write_enable,
  output logic [7:0]  write_address,
  output logic [31:0] write_data
);

  localparam logic [5:0] NODE_NUMBER = 6'(RING_NODE);

  logic [1:0]  word_count;      // position of the next valid word in its packet
  logic        valid_1;
  logic [15:0] data_1;
  logic [1:0]  position_1;
  logic        valid_2;
  logic [15:0] data_2;
  logic [15:0] data_2_next;
  logic        valid_3;
  logic [15:0] data_3;
  logic        command_1;
  logic        high_1;
  logic        low_1;
  logic        addressed_1;
  logic        packet_served;
  logic        packet_write;
  logic [7:0]  packet_address;
  logic [15:0] high_word;
  logic [31:0] read_value;
  logic        command_clock;
  logic        high_word_clock;

  // INPUT STAGE
  always_ff @(posedge ring_clk or negedge ring_rst_n) begin
    if (!ring_rst_n) begin
      word_count <= 2'd0;
      valid_1 <= 1'b0;
      data_1 <= 16'd0;
      position_1 <= 2'd0;
    end else begin
      valid_1 <= ring_in_valid;
      data_1 <= ring_in_data;
      if (ring_in_valid) begin
        position_1 <= word_count;
        word_count <= (word_count == 2'd2) ? 2'd0 : word_count + 2'd1;
      end
    end
  end

  // Word decode
  assign command_1 = valid_1 && (position_1 == 2'd0);
  assign high_1 = valid_1 && (position_1 == 2'd1);
  assign low_1 = valid_1 && (position_1 == 2'd2);
  assign addressed_1 = !data_1[14] && (data_1[13:8] == NODE_NUMBER);

  // PACKET STATE
  clock_gate u_command_gate (
    .clock       (ring_clk),
    .reset_n     (ring_rst_n),
    .enable      (command_1),
    .test_enable (test_enable),
    .gated_clock (command_clock)
  );

  always_ff @(posedge command_clock or negedge ring_rst_n) begin
    if (!ring_rst_n) begin
      packet_served <= 1'b0;
      packet_write <= 1'b0;
    end else if (command_1) begin
      packet_served <= addressed_1;
      packet_write <= data_1[15];
    end
  end

  // The read value is taken as the command word passes, whether or not the packet is served.
  assign read_address = data_1[7:0];

  always_ff @(posedge command_clock) begin
    if (command_1) begin
      packet_address <= data_1[7:0];
      read_value <= read_data;
    end
  end

  // High data word
  clock_gate u_high_word_gate (
    .clock       (ring_clk),
    .reset_n     (ring_rst_n),
    .enable      (high_1),
    .test_enable (test_enable),
    .gated_clock (high_word_clock)
  );

  always_ff @(posedge high_word_clock) begin
    if (high_1) begin
      high_word <= data_1;
    end
  end

  // Register write on the low word
  assign write_enable = low_1 && packet_served && packet_write;
  assign write_address = packet_address;
  assign write_data = {high_word, data_1};

  // Word rewrite
  always_comb begin
    data_2_next = data_1;
    if (command_1 && addressed_1) begin
      data_2_next[14] = 1'b1;
    end
    if (high_1 && packet_served && !packet_write) begin
      data_2_next = read_value[31:16];
    end
    if (low_1 && packet_served && !packet_write) begin
      data_2_next = read_value[15:0];
    end
  end

  // OUTPUT STAGES
  always_ff @(posedge ring_clk or negedge ring_rst_n) begin
    if (!ring_rst_n) begin
      valid_2 <= 1'b0;
      data_2 <= 16'd0;
      valid_3 <= 1'b0;
      data_3 <= 16'd0;
    end else begin
      valid_2 <= valid_1;
      data_2 <= data_2_next;
      valid_3 <= valid_2;
      data_3 <= data_2;
    end
  end

  assign ring_out_valid = valid_3;
  assign ring_out_data = data_3;

endmodule
