// Search read stage at the buffer hub, which turns captured words into one pixel per lane feed.
module search_read_stage (
  input  logic        clk,
  input  logic [31:0] tile_word,
  input  logic [95:0] window_words,
  input  logic        live_take,
  input  logic [8:0]  stream_select,    // one-hot window macro per segment slot, 0 to send the held half
  input  logic [8:0]  preload_select,
  output logic [15:0] feed_live,
  output logic [47:0] feed_stream,
  output logic [47:0] feed_preload
);

  logic [15:0] live_high;
  logic [47:0] stream_high;
  logic [47:0] preload_high;
  logic [31:0] stream_word [3];
  logic [31:0] preload_word [3];

  // WORD SELECT
  always_comb begin
    for (int slot = 0; slot < 3; slot++) begin
      stream_word[slot] = '0;
      preload_word[slot] = '0;
      for (int macro = 0; macro < 3; macro++) begin
        stream_word[slot] = stream_word[slot] | ({32{stream_select[3 * slot + macro]}} & window_words[32 * macro +: 32]);
        preload_word[slot] = preload_word[slot] | ({32{preload_select[3 * slot + macro]}} & window_words[32 * macro +: 32]);
      end
    end
  end

  // PIXEL FEEDS
  // A taken word sends its even pixel at once and its odd pixel from the held half one cycle later.
  always_ff @(posedge clk) begin
    feed_live <= live_take ? tile_word[15:0] : live_high;
    live_high <= tile_word[31:16];
    for (int slot = 0; slot < 3; slot++) begin
      feed_stream[16 * slot +: 16] <= (|stream_select[3 * slot +: 3]) ? stream_word[slot][15:0] : stream_high[16 * slot +: 16];
      stream_high[16 * slot +: 16] <= stream_word[slot][31:16];
      feed_preload[16 * slot +: 16] <= (|preload_select[3 * slot +: 3]) ? preload_word[slot][15:0] : preload_high[16 * slot +: 16];
      preload_high[16 * slot +: 16] <= preload_word[slot][31:16];
    end
  end

endmodule
