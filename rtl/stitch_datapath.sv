// Stitch pass datapath with the region geometry and two pixel pipelines.
module stitch_datapath (
  input  logic               clk,
  input  logic               rst_n,
  input  logic               test_enable,
  input  logic               active,
  input  logic        [10:0] width,
  input  logic        [10:0] height,
  input  logic        [10:0] roi_x0,
  input  logic        [10:0] roi_x1,
  input  logic        [10:0] roi_y0,
  input  logic        [10:0] roi_y1,
  input  logic        [15:0] dose_gain,
  input  logic        [8:0]  alpha,
  input  logic        [2:0]  seam_shift,
  input  logic        [15:0] g_rel,
  input  logic signed [18:0] o_rel,
  input  logic               frame_start,
  input  logic               in_valid,
  input  logic        [31:0] live_data,
  input  logic        [31:0] ref_data,
  output logic               in_ready,
  output logic               out_valid,
  output logic        [31:0] out_data,
  output logic               out_user,
  output logic               out_last,
  input  logic               out_ready,
  output logic               last_in,
  output logic               empty,
  input  logic               abandon
);

  localparam int DEPTH = 11;                 // beat register, ten pixel stages

  logic        [9:0]  last_column;
  logic        [10:0] last_row;
  logic        [10:0] region_x0;
  logic        [10:0] region_x1;
  logic        [10:0] region_y0;
  logic        [10:0] region_y1;
  logic        [15:0] gain_setting;
  logic        [15:0] relative_gain;
  logic signed [18:0] relative_offset;
  logic        [8:0]  alpha_setting;
  logic        [2:0]  seam_setting;

  logic        [9:0]  column;               // beat within the line
  logic        [10:0] row;
  logic               accepting;
  logic               accept;
  logic               advance;
  logic               line_end;
  logic               frame_end;
  logic        [10:0] even_column;
  logic        [10:0] odd_column;
  logic               row_in_region;

  logic               gate_enable;
  logic               datapath_clock;
  logic               configuration_clock;
  logic               position_clock;
  logic [DEPTH-1:0]   beat_valid;
  logic [DEPTH-1:0]   beat_user;
  logic [DEPTH-1:0]   beat_last;

  logic        [31:0] beat_live;
  logic        [31:0] beat_reference;
  logic        [9:0]  beat_column;
  logic        [10:0] beat_row;
  logic               even_in_region;
  logic               odd_in_region;
  logic        [6:0]  even_distance;
  logic        [6:0]  odd_distance;
  logic        [6:0]  row_distance;
  logic        [6:0]  even_seam_weight;
  logic        [6:0]  odd_seam_weight;

  // Distance outside [low, high), clipped at 64 where every seam has ended
  function automatic logic [6:0] clipped_distance(
    input logic [10:0] position,
    input logic [10:0] low,
    input logic [10:0] high
  );
    logic [11:0] distance;
    if (position < low) begin
      distance = {1'b0, low} - {1'b0, position};
    end else if (position >= high) begin
      distance = {1'b0, position} - {1'b0, high} + 12'd1;
    end else begin
      distance = 12'd0;
    end
    if (distance >= 12'd64) begin
      clipped_distance = 7'd64;
    end else begin
      clipped_distance = distance[6:0];
    end
  endfunction

  // Ramp weight in 64ths: d x 2^(6 - SEAM_SHIFT) inside the band, 64 beyond it
  function automatic logic [6:0] ramp_weight(
    input logic [6:0] column_distance,
    input logic [6:0] line_distance,
    input logic [2:0] shift
  );
    logic [6:0] distance;
    if (column_distance > line_distance) begin
      distance = column_distance;
    end else begin
      distance = line_distance;
    end
    if ((distance >> shift) == 7'd0) begin
      ramp_weight = distance << (3'd6 - shift);
    end else begin
      ramp_weight = 7'd64;
    end
  endfunction

  // CONFIGURATION
  // The settings follow their sources until the stitch pass starts and hold during it, when the sources are still.
  clock_gate u_configuration_gate (
    .clock       (clk),
    .reset_n     (rst_n),
    .enable      (!active),
    .test_enable (test_enable),
    .gated_clock (configuration_clock)
  );

  always_ff @(posedge configuration_clock) begin
    last_column <= 10'((width - 11'd2) >> 1);
    last_row <= height - 11'd1;
    region_x0 <= roi_x0;
    region_x1 <= roi_x1;
    region_y0 <= roi_y0;
    region_y1 <= roi_y1;
    gain_setting <= dose_gain;
    relative_gain <= g_rel;
    relative_offset <= o_rel;
    if (alpha > 9'd256) begin
      alpha_setting <= 9'd256;
    end else begin
      alpha_setting <= alpha;
    end
    if (seam_shift == 3'd7) begin
      seam_setting <= 3'd6;
    end else begin
      seam_setting <= seam_shift;
    end
  end

  // FLOW CONTROL
  assign out_valid = beat_valid[DEPTH-1];
  assign out_user = beat_user[DEPTH-1];
  assign out_last = beat_last[DEPTH-1];
  assign advance = !out_valid || out_ready;
  assign in_ready = active && accepting && advance && !abandon;
  assign accept = in_valid && in_ready;
  assign empty = beat_valid == '0;

  // A stall stops the gated clock, so the pipeline registers need no enables.
  assign gate_enable = advance && (active || !empty);

  clock_gate u_clock_gate (
    .clock       (clk),
    .reset_n     (rst_n),
    .enable      (gate_enable),
    .test_enable (test_enable),
    .gated_clock (datapath_clock)
  );

  // BEAT POSITION
  assign line_end = column == last_column;
  assign frame_end = line_end && (row == last_row);

  clock_gate u_position_gate (
    .clock       (clk),
    .reset_n     (rst_n),
    .enable      (frame_start || active || abandon || last_in),
    .test_enable (test_enable),
    .gated_clock (position_clock)
  );

  always_ff @(posedge position_clock or negedge rst_n) begin
    if (!rst_n) begin
      column <= '0;
      row <= '0;
      accepting <= 1'b0;
      last_in <= 1'b0;
    end else begin
      last_in <= accept && frame_end;
      if (frame_start) begin
        column <= '0;
        row <= '0;
        accepting <= 1'b1;
      end else begin
        if (abandon || (accept && frame_end)) begin
          accepting <= 1'b0;
        end
        if (accept && frame_end) begin
          column <= '0;
          row <= '0;
        end else if (accept && line_end) begin
          column <= '0;
          row <= row + 11'd1;
        end else if (accept) begin
          column <= column + 10'd1;
        end
      end
    end
  end

  // PIPELINE CONTROL
  always_ff @(posedge datapath_clock or negedge rst_n) begin
    if (!rst_n) begin
      beat_valid <= '0;
      beat_user <= '0;
      beat_last <= '0;
    end else begin
      beat_valid <= {beat_valid[DEPTH-2:0], accept};
      beat_user <= {beat_user[DEPTH-2:0], accept && column == 10'd0 && row == 11'd0};
      beat_last <= {beat_last[DEPTH-2:0], accept && line_end};
    end
  end

  // REGION GEOMETRY
  assign even_column = {column, 1'b0};
  assign odd_column = {column, 1'b1};
  assign row_in_region = (row >= region_y0) && (row < region_y1);

  always_ff @(posedge datapath_clock) begin
    beat_live <= live_data;
    beat_reference <= ref_data;
    beat_column <= column;
    beat_row <= row;
    even_in_region <= row_in_region && (even_column >= region_x0) && (even_column < region_x1);
    odd_in_region <= row_in_region && (odd_column >= region_x0) && (odd_column < region_x1);
  end

  always_ff @(posedge datapath_clock) begin
    even_distance <= clipped_distance({beat_column, 1'b0}, region_x0, region_x1);
    odd_distance <= clipped_distance({beat_column, 1'b1}, region_x0, region_x1);
    row_distance <= clipped_distance(beat_row, region_y0, region_y1);
    even_seam_weight <= ramp_weight(even_distance, row_distance, seam_setting);
    odd_seam_weight <= ramp_weight(odd_distance, row_distance, seam_setting);
  end

  // PIXELS
  stitch_pixel u_pixel_0 (
    .clk             (datapath_clock),
    .live_pixel      (beat_live[15:0]),
    .persisted_pixel (beat_reference[15:0]),
    .in_region       (even_in_region),
    .seam_weight     (even_seam_weight),
    .dose_gain       (gain_setting),
    .g_rel           (relative_gain),
    .o_rel           (relative_offset),
    .alpha           (alpha_setting),
    .out_pixel       (out_data[15:0])
  );

  stitch_pixel u_pixel_1 (
    .clk             (datapath_clock),
    .live_pixel      (beat_live[31:16]),
    .persisted_pixel (beat_reference[31:16]),
    .in_region       (odd_in_region),
    .seam_weight     (odd_seam_weight),
    .dose_gain       (gain_setting),
    .g_rel           (relative_gain),
    .o_rel           (relative_offset),
    .alpha           (alpha_setting),
    .out_pixel       (out_data[31:16])
  );

endmodule
