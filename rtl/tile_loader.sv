// Tile loader that writes live tiles and reference windows into the tile buffers and paces the stitch pass.
module tile_loader #(
  parameter int TILE_BUFFERS = 2
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        test_enable,

  // Sequencer
  input  logic        frame_start,
  input  logic        load_enable,
  input  logic        stitch_enable,
  input  logic        live_discard,
  input  logic [4:0]  tile_count,
  input  logic [9:0]  line_beats,
  input  logic [10:0] height,
  input  logic [1:0]  buffer_release,
  output logic [1:0]  tile_loaded,
  output logic        stitch_last,
  output logic        frame_request,
  output logic        early_start,

  // Live port
  input  logic        live_port_valid,
  input  logic        live_port_user,
  input  logic        live_port_ready,
  input  logic        ref_port_valid,
  input  logic        ref_port_ready,
  output logic        live_hold,
  output logic        ref_hold,

  // Live head beat
  input  logic        live_valid,
  input  logic        live_user,
  input  logic        live_last,
  input  logic [31:0] live_data,
  output logic        live_pop,

  // Reference head beat
  input  logic        ref_valid,
  input  logic        ref_user,
  input  logic        ref_last,
  input  logic [31:0] ref_data,
  output logic        ref_pop,

  // Stitch handshake
  output logic        stitch_valid,
  input  logic        stitch_ready,

  // Buffer writes
  output logic [1:0]  live_write,
  output logic [8:0]  live_address,
  output logic [31:0] live_word,
  output logic [1:0]  window_write,
  output logic [1:0]  window_select,
  output logic [8:0]  window_address,
  output logic [31:0] window_word,

  output logic [7:0]  stream_errors
);

  localparam logic [8:0] TILE_LAST_BEAT = 9'd511;
  localparam logic [3:0] TILE_LINE_LAST = 4'd15;
  localparam logic [4:0] WINDOW_LAST_COLUMN = 5'd23;
  localparam logic [5:0] WINDOW_LAST_ROW = 6'd47;
  localparam logic [8:0] WINDOW_ROW_WORDS = 9'd24;
  localparam logic [1:0] WINDOW_LAST_MACRO = 2'd2;

  // Port admission
  logic        live_accept;
  logic [1:0]  live_occupancy;   // beats in the live input buffer
  logic        port_frame;       // live beats are admitted for the frame
  logic        first_admitted;
  logic        next_pending;     // the next frame's tuser beat is in the input buffer
  logic        port_tuser;
  logic [13:0] tile_left;        // tile pass beats still to be admitted
  logic        tile_admitted;
  logic [9:0]  port_column;
  logic [10:0] port_row;
  logic        frame_accept;
  logic        early_now;
  logic        port_done;
  logic        tile_blocked;
  logic        junk_waiting;
  logic        ref_frame;        // reference beats are admitted for the frame
  logic        ref_accept;
  logic [1:0]  ref_occupancy;    // beats in the reference input buffer
  logic        ref_admitted;     // every reference beat of the frame has been admitted
  logic        ref_final;        // the next reference beat admitted is the frame's last

  // Live stream
  logic        live_started;
  logic [4:0]  live_tile;
  logic [8:0]  live_beat;
  logic [1:0]  live_free;      // buffer open to the live stream
  logic        live_buffer;
  logic        live_open;
  logic        live_take;
  logic        idle_take;
  logic        live_line_end;
  logic        live_tile_end;
  logic [1:0]  live_complete;

  // Reference stream
  logic [4:0]  ref_tile;
  logic [4:0]  ref_column;
  logic [5:0]  ref_row;
  logic [1:0]  ref_select;     // window macro of the current row
  logic [8:0]  ref_base;       // first word of the current row in its macro
  logic [1:0]  ref_free;       // buffer open to the reference stream
  logic        ref_waiting;    // discarding until the frame's reference tuser
  logic        ref_buffer;
  logic        ref_open;
  logic        ref_take;
  logic        ref_discard;
  logic        ref_line_end;
  logic        ref_tile_end;
  logic [1:0]  ref_complete;

  // Stitch pass
  logic [9:0]  last_column;
  logic [10:0] last_row;
  logic [9:0]  stitch_column;
  logic [10:0] stitch_row;
  logic        stitch_finished;
  logic        stitch_take;
  logic        stitch_line_end;
  logic        stitch_frame_end;
  logic        stitch_one_left;
  logic        stitch_two_left;
  logic        stitch_three_left;

  // Completion and errors
  logic [1:0]  buffer_filled;
  logic [1:0]  filled_stage;
  logic        live_error_next;
  logic        ref_error_next;
  logic        user_error_next;
  logic        live_error;
  logic        ref_error;
  logic        user_error;
  logic [8:0]  error_sum;
  logic        new_error;

  // Clock gates
  logic        tile_left_clock;
  logic        port_position_clock;
  logic        live_clock;
  logic        reference_clock;
  logic        stitch_counter_clock;
  logic        error_clock;

  // PORT ADMISSION
  // A beat counts as accepted when it enters the input buffer, so the holds keep out every live beat that the
  // frame may not take yet: a tuser beat before its snapshot, a stitch beat before the shift pulse and any beat
  // after the frame's last one. Outside a frame a live beat is let in only once it shows no tuser, which halves
  // the discard rate but never takes a start of frame early.
  assign live_accept = live_port_valid && live_port_ready;
  assign tile_admitted = (tile_left == 14'd0);
  assign frame_accept = port_frame && live_accept;
  assign early_now = port_frame && first_admitted && live_port_valid && live_port_user;
  assign port_done = frame_accept && tile_admitted && (port_column == last_column) && (port_row == last_row);
  assign tile_blocked = !stitch_enable && (tile_admitted || ((tile_left == 14'd1) && frame_accept));
  assign junk_waiting = live_port_valid && !live_port_user && !live_accept;
  assign live_hold = port_frame ? (early_now || tile_blocked || port_done) : (next_pending || !junk_waiting);
  assign ref_accept = ref_port_valid && ref_port_ready;
  assign ref_hold = !ref_frame || early_now || ref_admitted || (ref_final && ref_accept);
  assign frame_request = live_valid ? live_user : port_tuser;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      live_occupancy <= 2'd0;
      ref_occupancy <= 2'd0;
      port_frame <= 1'b0;
      first_admitted <= 1'b0;
      next_pending <= 1'b0;
      port_tuser <= 1'b0;
      early_start <= 1'b0;
      ref_frame <= 1'b0;
    end else begin
      live_occupancy <= live_occupancy + {1'b0, live_accept} - {1'b0, live_pop};
      ref_occupancy <= ref_occupancy + {1'b0, ref_accept} - {1'b0, ref_pop};
      port_tuser <= live_port_valid && live_port_user;
      if (frame_start) begin
        port_frame <= 1'b1;
        first_admitted <= next_pending;
        next_pending <= 1'b0;
        early_start <= 1'b0;
        ref_frame <= 1'b1;
      end else begin
        if (early_now || port_done) begin
          port_frame <= 1'b0;
        end
        if (early_now) begin
          early_start <= 1'b1;
        end
        if (early_now || stitch_last) begin
          ref_frame <= 1'b0;
        end
        if (live_accept && live_port_user && first_admitted) begin
          next_pending <= 1'b1;
        end
        if (frame_accept) begin
          first_admitted <= 1'b1;
        end
      end
    end
  end

  // Tile beats, then frame position
  // The enables leave out the port's tvalid, which reaches the gates too late.
  clock_gate u_tile_left_gate (
    .clock       (clk),
    .reset_n     (rst_n),
    .enable      (frame_start || (port_frame && live_port_ready && !tile_admitted)),
    .test_enable (test_enable),
    .gated_clock (tile_left_clock)
  );

  always_ff @(posedge tile_left_clock or negedge rst_n) begin
    if (!rst_n) begin
      tile_left <= 14'd0;
    end else if (frame_start) begin
      tile_left <= {tile_count, 9'd0} - {12'd0, live_occupancy};
    end else if (frame_accept && !tile_admitted) begin
      tile_left <= tile_left - 14'd1;
    end
  end

  clock_gate u_port_position_gate (
    .clock       (clk),
    .reset_n     (rst_n),
    .enable      (frame_start || (port_frame && live_port_ready && tile_admitted)),
    .test_enable (test_enable),
    .gated_clock (port_position_clock)
  );

  always_ff @(posedge port_position_clock or negedge rst_n) begin
    if (!rst_n) begin
      port_column <= 10'd0;
      port_row <= 11'd0;
    end else if (frame_start) begin
      port_column <= 10'd0;
      port_row <= 11'd0;
    end else if (frame_accept && tile_admitted && (port_column == last_column)) begin
      port_column <= 10'd0;
      port_row <= port_row + 11'd1;
    end else if (frame_accept && tile_admitted) begin
      port_column <= port_column + 10'd1;
    end
  end

  // REFERENCE PORT CLOSE
  // The reference port closes once the frame's last stitch beat is in its input buffer, counted as the pairs that
  // the stitch pass still has to take less the beats already buffered. Left open, it would take the next frame's
  // first beats, and a core reset before that frame starts would clear them. The stitch position is near its end
  // only in the stitch pass, because a frame has at least 32 lines of 32 beats.
  assign stitch_one_left = (stitch_row == last_row) && (stitch_column == last_column);
  assign stitch_two_left = (stitch_row == last_row) && (stitch_column == last_column - 10'd1);
  assign stitch_three_left = (stitch_row == last_row) && (stitch_column == last_column - 10'd2);
  assign ref_admitted = ((ref_occupancy == 2'd1) && stitch_one_left) || ((ref_occupancy == 2'd2) && stitch_two_left);
  assign ref_final = ((ref_occupancy == 2'd0) && stitch_one_left) || ((ref_occupancy == 2'd1) && stitch_two_left)
    || ((ref_occupancy == 2'd2) && stitch_three_left);

  // LIVE ACCEPTANCE
  // Only the frame's first beat may carry tuser, since a later one starts the next frame.
  assign live_buffer = (TILE_BUFFERS > 1) && live_tile[0];
  assign live_open = load_enable && (live_tile != tile_count) && live_free[live_buffer];
  assign live_take = live_open && live_valid && (!live_user || !live_started);
  assign idle_take = live_discard && live_valid && !live_user && !stitch_valid;
  assign live_line_end = (live_beat[3:0] == TILE_LINE_LAST);
  assign live_tile_end = (live_beat == TILE_LAST_BEAT);
  assign live_complete = {live_buffer, !live_buffer} & {2{live_take && live_tile_end}};

  // REFERENCE ACCEPTANCE
  assign ref_buffer = (TILE_BUFFERS > 1) && ref_tile[0];
  assign ref_open = load_enable && (ref_tile != tile_count) && ref_free[ref_buffer];
  assign ref_discard = load_enable && ref_waiting && ref_valid && !ref_user;
  assign ref_take = ref_open && ref_valid && (ref_user || !ref_waiting);
  assign ref_line_end = (ref_column == WINDOW_LAST_COLUMN);
  assign ref_tile_end = ref_line_end && (ref_row == WINDOW_LAST_ROW);
  assign ref_complete = {ref_buffer, !ref_buffer} & {2{ref_take && ref_tile_end}};

  // STITCH ACCEPTANCE
  assign stitch_valid = stitch_enable && !stitch_finished && live_valid && !live_user && ref_valid;
  assign stitch_take = stitch_valid && stitch_ready;
  assign stitch_line_end = (stitch_column == last_column);
  assign stitch_frame_end = stitch_line_end && (stitch_row == last_row);
  assign stitch_last = stitch_take && stitch_frame_end;

  // Head pops
  assign live_pop = live_take || stitch_take || idle_take;
  assign ref_pop = ref_take || ref_discard || stitch_take;

  // LIVE COUNTERS
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      live_free <= 2'b00;
    end else if (frame_start) begin
      live_free <= 2'b11;
    end else begin
      live_free <= (live_free & ~live_complete) | buffer_release;
    end
  end

  // The live gate also clocks the live word and its address.
  clock_gate u_live_gate (
    .clock       (clk),
    .reset_n     (rst_n),
    .enable      (frame_start || (load_enable && live_valid && live_free[live_buffer])),
    .test_enable (test_enable),
    .gated_clock (live_clock)
  );

  always_ff @(posedge live_clock or negedge rst_n) begin
    if (!rst_n) begin
      live_tile <= 5'd0;
      live_beat <= 9'd0;
      live_started <= 1'b0;
    end else if (frame_start) begin
      live_tile <= 5'd0;
      live_beat <= 9'd0;
      live_started <= 1'b0;
    end else if (live_take) begin
      live_started <= 1'b1;
      live_beat <= live_beat + 9'd1;
      if (live_tile_end) begin
        live_tile <= live_tile + 5'd1;
      end
    end
  end

  // REFERENCE COUNTERS
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ref_free <= 2'b00;
    end else if (frame_start) begin
      ref_free <= 2'b11;
    end else begin
      ref_free <= (ref_free & ~ref_complete) | buffer_release;
    end
  end

  // The reference gate also clocks the window word, its macro and its address.
  clock_gate u_reference_gate (
    .clock       (clk),
    .reset_n     (rst_n),
    .enable      (frame_start || (load_enable && ref_valid && ref_free[ref_buffer])),
    .test_enable (test_enable),
    .gated_clock (reference_clock)
  );

  always_ff @(posedge reference_clock or negedge rst_n) begin
    if (!rst_n) begin
      ref_tile <= 5'd0;
      ref_column <= 5'd0;
      ref_row <= 6'd0;
      ref_select <= 2'd0;
      ref_base <= 9'd0;
      ref_waiting <= 1'b0;
    end else if (frame_start) begin
      ref_tile <= 5'd0;
      ref_column <= 5'd0;
      ref_row <= 6'd0;
      ref_select <= 2'd0;
      ref_base <= 9'd0;
      ref_waiting <= 1'b1;
    end else if (ref_take) begin
      ref_waiting <= 1'b0;
      if (!ref_line_end) begin
        ref_column <= ref_column + 5'd1;
      end else if (ref_tile_end) begin
        ref_column <= 5'd0;
        ref_row <= 6'd0;
        ref_select <= 2'd0;
        ref_base <= 9'd0;
        ref_tile <= ref_tile + 5'd1;
      end else begin
        ref_column <= 5'd0;
        ref_row <= ref_row + 6'd1;
        if (ref_select == WINDOW_LAST_MACRO) begin
          ref_select <= 2'd0;
          ref_base <= ref_base + WINDOW_ROW_WORDS;
        end else begin
          ref_select <= ref_select + 2'd1;
        end
      end
    end
  end

  // STITCH COUNTERS
  clock_gate u_stitch_counter_gate (
    .clock       (clk),
    .reset_n     (rst_n),
    .enable      (frame_start || stitch_valid),
    .test_enable (test_enable),
    .gated_clock (stitch_counter_clock)
  );

  always_ff @(posedge stitch_counter_clock or negedge rst_n) begin
    if (!rst_n) begin
      last_column <= 10'd0;
      last_row <= 11'd0;
      stitch_column <= 10'd0;
      stitch_row <= 11'd0;
      stitch_finished <= 1'b0;
    end else if (frame_start) begin
      last_column <= line_beats - 10'd1;
      last_row <= height - 11'd1;
      stitch_column <= 10'd0;
      stitch_row <= 11'd0;
      stitch_finished <= 1'b0;
    end else if (stitch_take) begin
      if (stitch_frame_end) begin
        stitch_finished <= 1'b1;
      end
      if (stitch_line_end) begin
        stitch_column <= 10'd0;
        stitch_row <= stitch_row + 11'd1;
      end else begin
        stitch_column <= stitch_column + 10'd1;
      end
    end
  end

  // BUFFER WRITES
  // tile_loaded follows the last write by one cycle, so the buffer leaves load mode only after that write.
  assign buffer_filled = (live_complete & ~ref_free) | (ref_complete & ~live_free) | (live_complete & ref_complete);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      live_write <= 2'b00;
      window_write <= 2'b00;
      filled_stage <= 2'b00;
      tile_loaded <= 2'b00;
    end else begin
      live_write <= {live_buffer, !live_buffer} & {2{live_take}};
      window_write <= {ref_buffer, !ref_buffer} & {2{ref_take}};
      filled_stage <= buffer_filled;
      tile_loaded <= filled_stage;
    end
  end

  // Words and addresses load only with a take, because the buffers use them only under the write strobe that follows.
  always_ff @(posedge live_clock) begin
    if (live_take) begin
      live_address <= live_beat;
      live_word <= live_data;
    end
  end

  always_ff @(posedge reference_clock) begin
    if (ref_take) begin
      window_select <= ref_select;
      window_address <= ref_base + {4'd0, ref_column};
      window_word <= ref_data;
    end
  end

  // STREAM ERRORS
  assign live_error_next = (live_take && (live_last != live_line_end)) || (stitch_take && (live_last != stitch_line_end));
  assign ref_error_next = (ref_take && (ref_last != ref_line_end)) || (stitch_take && (ref_last != stitch_line_end));
  assign user_error_next = (ref_take && ref_user && !ref_waiting) || (stitch_take && ref_user);
  assign error_sum = {1'b0, stream_errors} + {8'd0, live_error} + {8'd0, ref_error} + {8'd0, user_error};
  assign new_error = live_error || ref_error || user_error;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      live_error <= 1'b0;
      ref_error <= 1'b0;
      user_error <= 1'b0;
    end else begin
      live_error <= live_error_next;
      ref_error <= ref_error_next;
      user_error <= user_error_next;
    end
  end

  // Error count
  clock_gate u_error_gate (
    .clock       (clk),
    .reset_n     (rst_n),
    .enable      (new_error),
    .test_enable (test_enable),
    .gated_clock (error_clock)
  );

  always_ff @(posedge error_clock or negedge rst_n) begin
    if (!rst_n) begin
      stream_errors <= 8'd0;
    end else if (new_error) begin
      stream_errors <= error_sum[8] ? 8'hFF : error_sum[7:0];
    end
  end

endmodule
