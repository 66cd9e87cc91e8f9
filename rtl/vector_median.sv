// Tile vector store and the per-component median over the tiles that are not ambiguous.
module vector_median (
  input  logic       clk,
  input  logic       rst_n,
  input  logic       test_enable,
  input  logic       frame_start,
  input  logic       vector_valid,
  input  logic [4:0] vector_column,      // dx + 8
  input  logic [4:0] vector_row,         // dy + 8
  input  logic       vector_ambiguous,
  input  logic       median_start,
  input  logic [4:0] tile_count,
  output logic       median_valid,
  output logic [4:0] median_dx,
  output logic [4:0] median_dy,
  output logic       median_none
);

  logic        store_clock;
  logic [4:0]  column_store [16];
  logic [4:0]  row_store [16];
  logic [15:0] ambiguous_store;
  logic [4:0]  stored;

  logic        sweeping;
  logic [4:0]  threshold;
  logic [3:0]  step;
  logic [4:0]  limit;
  logic [4:0]  eligible_count;
  logic [15:0] eligible;
  logic        take;
  logic [4:0]  column_count;
  logic [4:0]  row_count;
  logic [4:0]  column_total;
  logic [4:0]  row_total;
  logic        column_found;
  logic        row_found;
  logic [4:0]  column_median;
  logic [4:0]  row_median;
  logic        pass_end;
  logic        sweep_end;

  function automatic logic [4:0] population(input logic [15:0] bits);
    logic [4:0] total;
    total = 5'd0;
    for (int index = 0; index < 16; index++) begin
      total = total + 5'(bits[index]);
    end
    return total;
  endfunction

  // VECTOR STORE
  // Entry 0 takes the newest vector. During the sweep the store rotates, and after every 16 steps it is back in place.
  clock_gate u_store_gate (
    .clock       (clk),
    .reset_n     (rst_n),
    .enable      (vector_valid || sweeping),
    .test_enable (test_enable),
    .gated_clock (store_clock)
  );

  always_ff @(posedge store_clock) begin
    if (sweeping) begin
      column_store[0] <= column_store[15];
      row_store[0] <= row_store[15];
      ambiguous_store[0] <= ambiguous_store[15];
    end else begin
      column_store[0] <= vector_column;
      row_store[0] <= vector_row;
      ambiguous_store[0] <= vector_ambiguous;
    end
    for (int index = 1; index < 16; index++) begin
      column_store[index] <= column_store[index - 1];
      row_store[index] <= row_store[index - 1];
      ambiguous_store[index] <= ambiguous_store[index - 1];
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stored <= 5'd0;
    end else if (frame_start) begin
      stored <= 5'd0;
    end else if (vector_valid && stored != 5'd16) begin
      stored <= stored + 5'd1;
    end
  end

  // THRESHOLD SWEEP
  // For each threshold from dx, dy = -8 up, one pass over the 16 entries counts the tiles at or below it.
  // The median of K values is the lowest threshold that at least K/2 of them do not exceed.
  always_comb begin
    for (int index = 0; index < 16; index++) begin
      eligible[index] = 5'(index) < stored && 5'(index) < tile_count && !ambiguous_store[index];
    end
  end

  assign pass_end = step == 4'd15;
  assign sweep_end = pass_end && threshold == 5'd16;
  // Entry 15 holds the vector pushed 15 - step vectors ago, which belongs to the frame if that is below the limit.
  assign take = 5'd15 - 5'(step) < limit && !ambiguous_store[15];
  assign column_total = column_count + 5'(take && column_store[15] <= threshold);
  assign row_total = row_count + 5'(take && row_store[15] <= threshold);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sweeping <= 1'b0;
      median_valid <= 1'b0;
    end else begin
      if (median_start && !sweeping) begin
        sweeping <= 1'b1;
      end else if (sweep_end) begin
        sweeping <= 1'b0;
      end
      median_valid <= sweeping && sweep_end;
    end
  end

  always_ff @(posedge clk) begin
    if (median_start && !sweeping) begin
      threshold <= 5'd0;
      step <= 4'd0;
      limit <= stored < tile_count ? stored : tile_count;
      eligible_count <= population(eligible);
      column_count <= 5'd0;
      row_count <= 5'd0;
      column_found <= 1'b0;
      row_found <= 1'b0;
    end else if (sweeping) begin
      step <= step + 4'd1;
      if (pass_end) begin
        threshold <= threshold + 5'd1;
        column_count <= 5'd0;
        row_count <= 5'd0;
        if (!column_found && {column_total, 1'b0} >= {1'b0, eligible_count}) begin
          column_found <= 1'b1;
          column_median <= threshold;
        end
        if (!row_found && {row_total, 1'b0} >= {1'b0, eligible_count}) begin
          row_found <= 1'b1;
          row_median <= threshold;
        end
      end else begin
        column_count <= column_total;
        row_count <= row_total;
      end
    end
  end

  // MEDIAN
  // With no tile left the median reads 0 and median_none tells the caller to keep the previous one.
  always_ff @(posedge clk) begin
    if (sweeping && sweep_end) begin
      median_none <= eligible_count == 5'd0;
      median_dx <= eligible_count == 5'd0 ? 5'd0 : (column_found ? column_median : threshold) - 5'd8;
      median_dy <= eligible_count == 5'd0 ? 5'd0 : (row_found ? row_median : threshold) - 5'd8;
    end
  end

endmodule
