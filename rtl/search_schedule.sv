// Search schedule, which paces the rounds and rows of a tile's search and issues its reads and tap array events.
module search_schedule #(
  parameter int LANES = 24
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        start,
  output logic        running,

  output logic        tile_read,
  output logic [8:0]  tile_address,
  output logic [2:0]  window_read,
  output logic [26:0] window_address,

  output logic        live_take,
  output logic [8:0]  stream_select,
  output logic [8:0]  preload_select,

  output logic        tap_copy,
  output logic [2:0]  shadow_shift,          // per segment slot: 0 head, 1 middle, 2 tail
  output logic [5:0]  tap_lanes,             // lanes of the taps' round with candidates below 289
  output logic [4:0]  tap_head_end,
  output logic        tap_middle,
  output logic [4:0]  shadow_head_end,
  output logic        shadow_middle,

  output logic        accumulate_first,
  output logic        compare,
  output logic        compare_first,
  output logic [3:0]  compare_round,

  output logic        chain_shift,
  output logic        chain_read,
  output logic [4:0]  chain_lane             // lane whose best lane 0 holds while chain_read is high
);

  localparam int CANDIDATES = 289;
  localparam int ROUNDS = (CANDIDATES + LANES - 1) / LANES;
  localparam int LAST_ROUND = ROUNDS - 1;
  // The last compare comes at row 32 column 6, and the chain starts in the next cycle with every lane's best final.
  localparam int CHAIN_START = 32 * 32 + 6;
  localparam logic [4:0] PROLOGUE_COLUMN = 5'd11;
  localparam logic [4:0] PRELOAD_LOAD = 5'd13;
  localparam logic [4:0] PRELOAD_FIRST = 5'd14;

  // Position
  logic        prologue;
  logic [3:0]  round;
  logic [5:0]  row;
  logic [4:0]  column;
  logic        row_end;
  logic        round_end;

  // Rounds, by the dy and dx indexes of lane 0
  logic [8:0]  round_first;
  logic [4:0]  round_row;
  logic [4:0]  round_column;
  logic [8:0]  next_first;
  logic [4:0]  next_row;
  logic [4:0]  next_column;
  logic [4:0]  advanced_column;

  // Target row, one row ahead
  logic [3:0]  target_third;
  logic [1:0]  target_residue;
  logic        target_next;
  logic        target_exists;
  logic [4:0]  target_row;
  logic [4:0]  target_column;
  logic        target_middle;
  logic [4:0]  middle_row;
  logic [4:0]  tail_row;

  // Segments of the target round: dy index over 3 and modulo 3, head's first and tail's last dx index
  logic [2:0]  segment_valid;
  logic [3:0]  segment_third [3];
  logic [1:0]  segment_residue [3];
  logic [4:0]  head_low;
  logic [4:0]  tail_high;

  // Segments of the target row: window macro and address row
  logic [2:0]  residue_sum [3];
  logic [2:0]  slot_valid;
  logic [1:0]  slot_macro [3];
  logic [3:0]  slot_third [3];
  logic [4:0]  slot_head_low;
  logic [4:0]  slot_tail_high;

  // Stream and preload of the present row
  logic [2:0]  stream_active;
  logic [1:0]  stream_macro [3];
  logic [8:0]  stream_base [3];
  logic        stream_tail_odd;
  logic [2:0]  stream_odd;
  logic [2:0]  preload_active;
  logic [1:0]  preload_macro [3];
  logic [8:0]  preload_base [3];
  logic [3:0]  preload_head_words;
  logic [3:0]  preload_tail_words;
  logic        preload_tail_odd;
  logic [3:0]  preload_words [3];
  logic [2:0]  preload_odd;
  logic [3:0]  preload_count [3];
  logic [2:0]  preload_late;
  logic [2:0]  preload_late_next;

  // Requests
  logic        live_request;
  logic [2:0]  stream_request;
  logic [8:0]  stream_word [3];
  logic [2:0]  preload_request;
  logic [8:0]  preload_word [3];
  logic [2:0]  preload_high;
  logic [2:0]  read_next;
  logic [8:0]  address_next [3];
  logic [8:0]  stream_token;
  logic [8:0]  preload_token;

  // Delay lines
  logic [1:0]       live_pipe;
  logic [1:0][8:0]  stream_pipe;
  logic [1:0][8:0]  preload_pipe;
  logic [3:0][2:0]  high_pipe;

  // Shadow structure
  logic [5:0]  shadow_lanes;
  logic [8:0]  round_remaining;
  logic [8:0]  next_remaining;

  // POSITION
  // The position leads the buffer pins by one cycle: the reads decoded from it are registered once.
  assign row_end = column == 5'd31;
  assign round_end = row_end && !prologue && row == 6'd31 && round != 4'(LAST_ROUND);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      running <= 1'b0;
      prologue <= 1'b0;
      round <= 4'd0;
      row <= 6'd0;
      column <= 5'd0;
    end else if (start && !running) begin
      running <= 1'b1;
      prologue <= 1'b1;
      round <= 4'd0;
      row <= 6'd0;
      column <= PROLOGUE_COLUMN;
    end else if (running) begin
      column <= column + 5'd1;
      if (chain_read && chain_lane == 5'(LANES - 1)) begin
        running <= 1'b0;
      end
      if (row_end && prologue) begin
        prologue <= 1'b0;
      end else if (round_end) begin
        round <= round + 4'd1;
        row <= 6'd0;
      end else if (row_end) begin
        row <= row + 6'd1;
      end
    end
  end

  // ROUNDS
  assign advanced_column = next_column + 5'(LANES - 17);

  always_ff @(posedge clk) begin
    if (start && !running) begin
      round_first <= 9'd0;
      round_row <= 5'd0;
      round_column <= 5'd0;
      next_first <= 9'(LANES);
      next_row <= 5'd1;
      next_column <= 5'(LANES - 17);
    end else if (running && round_end) begin
      round_first <= next_first;
      round_row <= next_row;
      round_column <= next_column;
      next_first <= next_first + 9'(LANES);
      if (advanced_column >= 5'd17) begin
        next_row <= next_row + 5'd2;
        next_column <= advanced_column - 5'd17;
      end else begin
        next_row <= next_row + 5'd1;
        next_column <= advanced_column;
      end
    end
  end

  // TARGET ROW
  // Segment parameters are worked out for the row after the present one.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      target_exists <= 1'b0;
      target_next <= 1'b0;
    end else if (start && !running) begin
      target_exists <= 1'b1;
      target_next <= 1'b0;
    end else if (running && row_end) begin
      if (prologue) begin
        target_exists <= 1'b1;
        target_next <= 1'b0;
      end else if (row == 6'd30) begin
        target_exists <= round != 4'(LAST_ROUND);
        target_next <= 1'b1;
      end else if (row == 6'd31) begin
        target_exists <= round != 4'(LAST_ROUND);
        target_next <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (start && !running) begin
      target_third <= 4'd0;
      target_residue <= 2'd0;
    end else if (running && row_end) begin
      if (prologue || row == 6'd31) begin
        target_third <= 4'd0;
        target_residue <= 2'd1;
      end else if (row == 6'd30) begin
        target_third <= 4'd0;
        target_residue <= 2'd0;
      end else if (target_residue == 2'd2) begin
        target_third <= target_third + 4'd1;
        target_residue <= 2'd0;
      end else begin
        target_residue <= target_residue + 2'd1;
      end
    end
  end

  // TARGET SEGMENTS
  // A round has a head from lane 0 to dx index 16, a middle of all 17 dx if it fits, and a tail to the last lane.
  assign target_row = target_next ? next_row : round_row;
  assign target_column = target_next ? next_column : round_column;
  assign target_middle = target_column > 5'(34 - LANES);
  assign middle_row = target_row + 5'd1;
  assign tail_row = target_row + 5'd1 + 5'(target_middle);

  always_ff @(posedge clk) begin
    segment_valid <= {target_exists && tail_row <= 5'd16, target_exists && target_middle && middle_row <= 5'd16, target_exists};
    segment_third[0] <= 4'(target_row / 5'd3);
    segment_third[1] <= 4'(middle_row / 5'd3);
    segment_third[2] <= 4'(tail_row / 5'd3);
    segment_residue[0] <= 2'(target_row % 5'd3);
    segment_residue[1] <= 2'(middle_row % 5'd3);
    segment_residue[2] <= 2'(tail_row % 5'd3);
    head_low <= target_column;
    tail_high <= target_middle ? target_column + 5'(LANES - 35) : target_column + 5'(LANES - 18);
  end

  // TARGET SEGMENT ROWS
  always_comb begin
    for (int slot = 0; slot < 3; slot++) begin
      residue_sum[slot] = 3'(target_residue) + 3'(segment_residue[slot]);
    end
  end

  always_ff @(posedge clk) begin
    for (int slot = 0; slot < 3; slot++) begin
      if (residue_sum[slot] >= 3'd3) begin
        slot_macro[slot] <= 2'(residue_sum[slot] - 3'd3);
        slot_third[slot] <= target_third + segment_third[slot] + 4'd1;
      end else begin
        slot_macro[slot] <= 2'(residue_sum[slot]);
        slot_third[slot] <= target_third + segment_third[slot];
      end
    end
    slot_valid <= segment_valid;
    slot_head_low <= head_low;
    slot_tail_high <= tail_high;
  end

  // SEGMENT PARAMETERS
  // A stream reads 16 words of its row from dx index high + 1 on, on even columns for an even high index.
  // A preload reads its row's words from dx index low to high on the other parity of that macro.
  assign stream_odd = {stream_tail_odd, 2'b00};
  assign preload_odd = {preload_tail_odd, 2'b00};
  assign preload_words[0] = preload_head_words;
  assign preload_words[1] = 4'd9;
  assign preload_words[2] = preload_tail_words;

  always_comb begin
    for (int slot = 0; slot < 3; slot++) begin
      preload_late_next[slot] = 1'b0;
      for (int other = 0; other < 3; other++) begin
        if (stream_active[other] && stream_macro[other] == slot_macro[slot] && !stream_odd[other]) begin
          preload_late_next[slot] = 1'b1;
        end
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stream_active <= 3'd0;
      preload_active <= 3'd0;
    end else if (start && !running) begin
      stream_active <= 3'd0;
      preload_active <= 3'd0;
    end else if (running && row_end) begin
      stream_active <= slot_valid;
    end else if (running && column == PRELOAD_LOAD) begin
      preload_active <= slot_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (row_end) begin
      for (int slot = 0; slot < 3; slot++) begin
        stream_macro[slot] <= slot_macro[slot];
      end
      stream_base[0] <= 9'(slot_third[0]) * 9'd24 + 9'd8;
      stream_base[1] <= 9'(slot_third[1]) * 9'd24 + 9'd8;
      stream_base[2] <= 9'(slot_third[2]) * 9'd24 + 9'(slot_tail_high >> 1) + 9'(slot_tail_high[0]);
      stream_tail_odd <= slot_tail_high[0];
    end
    if (column == PRELOAD_LOAD) begin
      for (int slot = 0; slot < 3; slot++) begin
        preload_macro[slot] <= slot_macro[slot];
      end
      preload_base[0] <= 9'(slot_third[0]) * 9'd24 + 9'(slot_head_low >> 1);
      preload_base[1] <= 9'(slot_third[1]) * 9'd24;
      preload_base[2] <= 9'(slot_third[2]) * 9'd24;
      preload_head_words <= 4'd9 - 4'(slot_head_low >> 1);
      preload_tail_words <= 4'(slot_tail_high >> 1) + 4'd1;
      preload_tail_odd <= slot_tail_high[0];
      preload_late <= preload_late_next;
    end
    for (int slot = 0; slot < 3; slot++) begin
      if (column == PRELOAD_LOAD) begin
        preload_count[slot] <= 4'd0;
      end else if (preload_request[slot]) begin
        preload_count[slot] <= preload_count[slot] + 4'd1;
      end
    end
  end

  // REQUESTS
  always_comb begin
    live_request = running && !prologue && row <= 6'd31 && !column[0];
    for (int slot = 0; slot < 3; slot++) begin
      stream_request[slot] = stream_active[slot] && column[0] == stream_odd[slot];
      stream_word[slot] = stream_base[slot] + 9'(column[4:1]);
      preload_request[slot] = preload_active[slot] && column >= PRELOAD_FIRST && column[0] == preload_late[slot]
                              && preload_count[slot] < preload_words[slot];
      preload_word[slot] = preload_base[slot] + 9'(preload_count[slot]);
      preload_high[slot] = preload_count[slot] != preload_words[slot] - 4'd1 || preload_odd[slot];
    end
    for (int macro = 0; macro < 3; macro++) begin
      read_next[macro] = 1'b0;
      address_next[macro] = 9'd0;
      for (int slot = 0; slot < 3; slot++) begin
        stream_token[3 * slot + macro] = stream_request[slot] && stream_macro[slot] == 2'(macro);
        preload_token[3 * slot + macro] = preload_request[slot] && preload_macro[slot] == 2'(macro);
        if (stream_token[3 * slot + macro]) begin
          read_next[macro] = 1'b1;
          address_next[macro] = address_next[macro] | stream_word[slot];
        end
        if (preload_token[3 * slot + macro]) begin
          read_next[macro] = 1'b1;
          address_next[macro] = address_next[macro] | preload_word[slot];
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    tile_address <= {row[4:0], column[4:1]};
    window_address <= {address_next[2], address_next[1], address_next[0]};
  end

  // DELAY LINES
  // A word is taken by the read stage two cycles after its read, and its pixels reach the shadow one and two cycles later.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      tile_read <= 1'b0;
      window_read <= 3'd0;
      live_pipe <= '0;
      stream_pipe <= '0;
      preload_pipe <= '0;
      high_pipe <= '0;
      live_take <= 1'b0;
      stream_select <= 9'd0;
      preload_select <= 9'd0;
      shadow_shift <= 3'd0;
    end else begin
      tile_read <= live_request;
      window_read <= read_next;
      live_pipe <= {live_pipe[0], live_request};
      stream_pipe <= {stream_pipe[0], stream_token};
      preload_pipe <= {preload_pipe[0], preload_token};
      high_pipe <= {high_pipe[2:0], preload_request & preload_high};
      live_take <= live_pipe[1];
      stream_select <= stream_pipe[1];
      preload_select <= preload_pipe[1];
      for (int slot = 0; slot < 3; slot++) begin
        shadow_shift[slot] <= (|preload_select[3 * slot +: 3]) || high_pipe[3][slot];
      end
    end
  end

  // TAP ARRAY EVENTS
  // The taps take the shadow as the live row changes, and the segment structure moves along with them.
  assign round_remaining = 9'(CANDIDATES) - round_first;
  assign next_remaining = 9'(CANDIDATES) - next_first;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      tap_copy <= 1'b0;
      tap_lanes <= 6'd0;
      shadow_lanes <= 6'd0;
    end else begin
      tap_copy <= running && !prologue && column == 5'd3 && row <= 6'd32;
      if (start && !running) begin
        tap_lanes <= 6'd0;
        shadow_lanes <= 6'(LANES);
      end else if (tap_copy) begin
        tap_lanes <= shadow_lanes;
        if (row <= 6'd30) begin
          shadow_lanes <= round_remaining < 9'(LANES) ? 6'(round_remaining) : 6'(LANES);
        end else if (row == 6'd31 && round != 4'(LAST_ROUND)) begin
          shadow_lanes <= next_remaining < 9'(LANES) ? 6'(next_remaining) : 6'(LANES);
        end else begin
          shadow_lanes <= 6'd0;
        end
      end
    end
  end

  // Round 0 opens with a head of 17 lanes, dy = -8.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      tap_head_end <= 5'd0;
      tap_middle <= 1'b0;
      shadow_head_end <= 5'd0;
      shadow_middle <= 1'b0;
    end else if (start && !running) begin
      shadow_head_end <= 5'd16;
      shadow_middle <= 1'b0;
    end else if (tap_copy) begin
      tap_head_end <= shadow_head_end;
      tap_middle <= shadow_middle;
      if (row == 6'd31) begin
        shadow_head_end <= 5'd16 - next_column;
        shadow_middle <= next_column > 5'(34 - LANES);
      end else begin
        shadow_head_end <= 5'd16 - round_column;
        shadow_middle <= round_column > 5'(34 - LANES);
      end
    end
  end

  // LANE EVENTS
  // A round's sums are complete in the cycle that starts the next round's sums.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      accumulate_first <= 1'b0;
      compare <= 1'b0;
    end else begin
      accumulate_first <= running && !prologue && column == 5'd5 && row == 6'd0;
      compare <= running && !prologue && column == 5'd5 && ((row == 6'd0 && round != 4'd0) || row == 6'd32);
    end
  end

  always_ff @(posedge clk) begin
    compare_round <= row == 6'd32 ? round : round - 4'd1;
    compare_first <= row == 6'd0 && round == 4'd1;
  end

  // REDUCTION CHAIN
  // Lane 0 holds lane k's best k cycles into the chain, so the chain shifts in all but its last cycle.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      chain_shift <= 1'b0;
      chain_read <= 1'b0;
      chain_lane <= 5'd0;
    end else if (running && !prologue && round == 4'(LAST_ROUND) && {row, column} == 11'(CHAIN_START)) begin
      chain_shift <= 1'b1;
      chain_read <= 1'b1;
      chain_lane <= 5'd0;
    end else if (chain_read) begin
      chain_shift <= chain_lane < 5'(LANES - 2);
      chain_read <= chain_lane != 5'(LANES - 1);
      chain_lane <= chain_lane + 5'd1;
    end
  end

endmodule
