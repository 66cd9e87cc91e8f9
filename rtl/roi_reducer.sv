// Region-of-interest dose reducer that equalizes and stitches the low-dose periphery of each frame.
module roi_reducer #(
  parameter int LANES = 30,
  parameter int RING_NODE = 1,
  parameter int TILE_BUFFERS = 2,
  parameter logic [31:0] ID = 32'h524F_4907
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        ring_clk,
  input  logic        ring_rst_n,

  input  logic [31:0] dma_live_tdata,
  input  logic        dma_live_tvalid,
  input  logic        dma_live_tuser,
  input  logic        dma_live_tlast,
  output logic        dma_live_tready,

  input  logic [31:0] dma_ref_tdata,
  input  logic        dma_ref_tvalid,
  input  logic        dma_ref_tuser,
  input  logic        dma_ref_tlast,
  output logic        dma_ref_tready,

  output logic        dma_shift_valid,
  output logic [5:0]  dma_shift_dx,
  output logic [5:0]  dma_shift_dy,

  output logic [31:0] cmp_tdata,
  output logic        cmp_tvalid,
  output logic        cmp_tuser,
  output logic        cmp_tlast,
  input  logic        cmp_tready,

  input  logic        ring_in_valid,
  input  logic [15:0] ring_in_data,
  output logic        ring_out_valid,
  output logic [15:0] ring_out_data,

  input  logic [71:0] pt_in,
  output logic [71:0] pt_out,

  input  logic        test_mode,
  input  logic        scan_en,
  input  logic [7:0]  scan_in,
  output logic [7:0]  scan_out
);

  // Resets and scan
  logic        core_reset_n;
  logic        ring_reset_n;
  logic [7:0]  unused_scan_in;

  // Stream heads
  logic        live_head_valid;
  logic [31:0] live_head_data;
  logic        live_head_user;
  logic        live_head_last;
  logic        live_head_pop;
  logic        ref_head_valid;
  logic [31:0] ref_head_data;
  logic        ref_head_user;
  logic        ref_head_last;
  logic        ref_head_pop;

  // Configuration snapshot
  logic        snapshot_request;
  logic        snapshot_done;
  logic [10:0] width;
  logic [10:0] height;
  logic [4:0]  configured_tile_count;
  logic [10:0] roi_x0;
  logic [10:0] roi_x1;
  logic [10:0] roi_y0;
  logic [10:0] roi_y1;
  logic [15:0] dose_gain;
  logic [8:0]  alpha;
  logic [2:0]  seam_shift;
  logic        full_field_toggle;

  // Frame control
  logic        frame_start;
  logic        full_field;
  logic        commit;
  logic [4:0]  tile_count;
  logic        load_enable;
  logic        stitch_enable;
  logic        live_discard;
  logic [1:0]  buffer_release;
  logic [1:0]  tile_loaded;
  logic        stitch_last;
  logic        frame_request;
  logic        early_start;
  logic        live_hold;
  logic        ref_hold;
  logic [1:0]  buffer_mode_0;
  logic [1:0]  buffer_mode_1;

  // Buffer writes
  logic [1:0]  live_write;
  logic [8:0]  live_address;
  logic [31:0] live_word;
  logic [1:0]  window_write;
  logic [1:0]  window_select;
  logic [8:0]  window_address;
  logic [31:0] window_word;
  logic        second_live_write;
  logic        second_window_write;

  // Search
  logic        search_start;
  logic        search_buffer;
  logic        search_busy;
  logic        search_tile_read;
  logic [8:0]  search_tile_address;
  logic [2:0]  search_window_read;
  logic [26:0] search_window_address;
  logic        search_live_take;
  logic [8:0]  search_stream_select;
  logic [8:0]  search_preload_select;
  logic        vector_valid;
  logic [4:0]  vector_dx;
  logic [4:0]  vector_dy;
  logic        unused_vector_ambiguous;  // the median unit keeps its own copy
  logic        median_start;
  logic        median_valid;
  logic [4:0]  median_dx;
  logic [4:0]  median_dy;
  logic        median_none;

  // Buffer read data
  logic [31:0] tile_word_0;
  logic [95:0] window_words_0;
  logic [15:0] feed_live_0;
  logic [47:0] feed_stream_0;
  logic [47:0] feed_preload_0;
  logic [31:0] tile_word_1;
  logic [95:0] window_words_1;
  logic [15:0] feed_live_1;
  logic [47:0] feed_stream_1;
  logic [47:0] feed_preload_1;

  // Fit
  logic        rescan_start;
  logic        rescan_buffer;
  logic [4:0]  rescan_dx;
  logic [4:0]  rescan_dy;
  logic        rescan_busy;
  logic        rescan_done;
  logic        rescan_tile_read;
  logic [8:0]  rescan_tile_address;
  logic [2:0]  rescan_window_read;
  logic [26:0] rescan_window_address;
  logic        solve_start;
  logic        solve_done;
  logic [15:0] g;
  logic [18:0] o;
  logic        degenerate;
  logic [15:0] g_rel;
  logic [18:0] o_rel;

  // Stitch and output
  logic        stitch_active;
  logic        stitch_abandon;
  logic        stitch_valid;
  logic        stitch_ready;
  logic        stitch_out_valid;
  logic [31:0] stitch_out_data;
  logic        stitch_out_user;
  logic        stitch_out_last;
  logic        stitch_out_ready;
  logic        unused_stitch_last_in;    // the loader counts the stitch beats itself
  logic        stitch_empty;
  logic        output_empty;

  // Status
  logic [15:0] frames_done;
  logic [15:0] frames_abandoned;
  logic [15:0] status_g;
  logic        status_degenerate;
  logic        status_no_vector;
  logic [18:0] status_o;
  logic [4:0]  status_median_dx;
  logic [4:0]  status_median_dy;
  logic [7:0]  stream_errors;

  // PARAMETER CHECKS
  // With one buffer a tile's load, search and rescan run in turn, so 13 rounds fit the workload only
  // from 25 lanes up.
  if (TILE_BUFFERS < 1 || TILE_BUFFERS > 2) begin : g_buffer_check
    $fatal(1, "roi_reducer: TILE_BUFFERS must be 1 or 2");
  end

  if (TILE_BUFFERS == 1 && LANES < 25) begin : g_lane_check
    $fatal(1, "roi_reducer: one tile buffer needs 25 to 32 lanes");
  end

  // RESETS
  reset_sync u_core_reset (
    .clock       (clk),
    .reset_in_n  (rst_n),
    .test_mode   (test_mode),
    .reset_out_n (core_reset_n)
  );

  reset_sync u_ring_reset (
    .clock       (ring_clk),
    .reset_in_n  (ring_rst_n),
    .test_mode   (test_mode),
    .reset_out_n (ring_reset_n)
  );

  // SCAN
  // The chains are stitched in the layout, which replaces this tie-off and connects scan_in.
  assign scan_out = 8'd0;
  assign unused_scan_in = scan_in;

  // INPUT STREAMS
  stream_input u_stream_input (
    .clk             (clk),
    .rst_n           (core_reset_n),
    .test_enable     (scan_en),
    .dma_live_tdata  (dma_live_tdata),
    .dma_live_tvalid (dma_live_tvalid),
    .dma_live_tuser  (dma_live_tuser),
    .dma_live_tlast  (dma_live_tlast),
    .dma_live_tready (dma_live_tready),
    .dma_ref_tdata   (dma_ref_tdata),
    .dma_ref_tvalid  (dma_ref_tvalid),
    .dma_ref_tuser   (dma_ref_tuser),
    .dma_ref_tlast   (dma_ref_tlast),
    .dma_ref_tready  (dma_ref_tready),
    .live_head_valid (live_head_valid),
    .live_head_data  (live_head_data),
    .live_head_user  (live_head_user),
    .live_head_last  (live_head_last),
    .live_head_pop   (live_head_pop),
    .ref_head_valid  (ref_head_valid),
    .ref_head_data   (ref_head_data),
    .ref_head_user   (ref_head_user),
    .ref_head_last   (ref_head_last),
    .ref_head_pop    (ref_head_pop),
    .live_hold       (live_hold),
    .ref_hold        (ref_hold)
  );

  tile_loader #(
    .TILE_BUFFERS (TILE_BUFFERS)
  ) u_tile_loader (
    .clk             (clk),
    .rst_n           (core_reset_n),
    .test_enable     (scan_en),
    .frame_start     (frame_start),
    .load_enable     (load_enable),
    .stitch_enable   (stitch_enable),
    .live_discard    (live_discard),
    .tile_count      (tile_count),
    .line_beats      (width[10:1]),
    .height          (height),
    .buffer_release  (buffer_release),
    .tile_loaded     (tile_loaded),
    .stitch_last     (stitch_last),
    .frame_request   (frame_request),
    .early_start     (early_start),
    .live_port_valid (dma_live_tvalid),
    .live_port_user  (dma_live_tuser),
    .live_port_ready (dma_live_tready),
    .ref_port_valid  (dma_ref_tvalid),
    .ref_port_ready  (dma_ref_tready),
    .live_hold       (live_hold),
    .ref_hold        (ref_hold),
    .live_valid      (live_head_valid),
    .live_user       (live_head_user),
    .live_last       (live_head_last),
    .live_data       (live_head_data),
    .live_pop        (live_head_pop),
    .ref_valid       (ref_head_valid),
    .ref_user        (ref_head_user),
    .ref_last        (ref_head_last),
    .ref_data        (ref_head_data),
    .ref_pop         (ref_head_pop),
    .stitch_valid    (stitch_valid),
    .stitch_ready    (stitch_ready),
    .live_write      (live_write),
    .live_address    (live_address),
    .live_word       (live_word),
    .window_write    (window_write),
    .window_select   (window_select),
    .window_address  (window_address),
    .window_word     (window_word),
    .stream_errors   (stream_errors)
  );

  // TILE BUFFERS
  tile_buffer u_buffer_0 (
    .clk                   (clk),
    .rst_n                 (core_reset_n),
    .test_enable           (scan_en),
    .mode                  (buffer_mode_0),
    .live_write            (live_write[0]),
    .live_address          (live_address),
    .live_data             (live_word),
    .window_write          (window_write[0]),
    .window_select         (window_select),
    .window_address        (window_address),
    .window_data           (window_word),
    .search_tile_read      (search_tile_read),
    .search_tile_address   (search_tile_address),
    .search_window_read    (search_window_read),
    .search_window_address (search_window_address),
    .search_live_take      (search_live_take),
    .search_stream_select  (search_stream_select),
    .search_preload_select (search_preload_select),
    .rescan_tile_read      (rescan_tile_read),
    .rescan_tile_address   (rescan_tile_address),
    .rescan_window_read    (rescan_window_read),
    .rescan_window_address (rescan_window_address),
    .tile_word             (tile_word_0),
    .window_words          (window_words_0),
    .feed_live             (feed_live_0),
    .feed_stream           (feed_stream_0),
    .feed_preload          (feed_preload_0)
  );

  assign second_live_write = live_write[1];
  assign second_window_write = window_write[1];

  // The second buffer is the tile_buffer module's body written out in a block of the instance's name,
  // so that its cells keep the names of a tile_buffer instance and the one-buffer build has none of them.
  // The body reads clk, live_address, window_select, window_address and the search and rescan requests
  // from this scope, and the other ports from the names declared here.
  if (TILE_BUFFERS > 1) begin : u_buffer_1
    logic        rst_n;
    logic        test_enable;
    logic [1:0]  mode;
    logic        live_write;
    logic [31:0] live_data;
    logic        window_write;
    logic [31:0] window_data;
    logic [31:0] tile_word;
    logic [95:0] window_words;
    logic [15:0] feed_live;
    logic [47:0] feed_stream;
    logic [47:0] feed_preload;

    assign rst_n = core_reset_n;
    assign test_enable = scan_en;
    assign mode = buffer_mode_1;
    assign live_write = second_live_write;
    assign live_data = live_word;
    assign window_write = second_window_write;
    assign window_data = window_word;

    `include "tile_buffer_body.svh"

    assign tile_word_1 = tile_word;
    assign window_words_1 = window_words;
    assign feed_live_1 = feed_live;
    assign feed_stream_1 = feed_stream;
    assign feed_preload_1 = feed_preload;
  end else begin : g_one_buffer
    assign tile_word_1 = 32'd0;
    assign window_words_1 = 96'd0;
    assign feed_live_1 = 16'd0;
    assign feed_stream_1 = 48'd0;
    assign feed_preload_1 = 48'd0;
  end

  // SEARCH
  sad_array #(
    .LANES        (LANES),
    .TILE_BUFFERS (TILE_BUFFERS)
  ) u_sad_array (
    .clk                   (clk),
    .rst_n                 (core_reset_n),
    .test_enable           (scan_en),
    .search_start          (search_start),
    .search_buffer         (search_buffer),
    .search_busy           (search_busy),
    .search_tile_read      (search_tile_read),
    .search_tile_address   (search_tile_address),
    .search_window_read    (search_window_read),
    .search_window_address (search_window_address),
    .search_live_take      (search_live_take),
    .search_stream_select  (search_stream_select),
    .search_preload_select (search_preload_select),
    .feed_live_0           (feed_live_0),
    .feed_stream_0         (feed_stream_0),
    .feed_preload_0        (feed_preload_0),
    .feed_live_1           (feed_live_1),
    .feed_stream_1         (feed_stream_1),
    .feed_preload_1        (feed_preload_1),
    .vector_valid          (vector_valid),
    .vector_dx             (vector_dx),
    .vector_dy             (vector_dy),
    .vector_ambiguous      (unused_vector_ambiguous),
    .frame_start           (frame_start),
    .median_start          (median_start),
    .tile_count            (tile_count),
    .median_valid          (median_valid),
    .median_dx             (median_dx),
    .median_dy             (median_dy),
    .median_none           (median_none)
  );

  // FIT
  gain_fitter #(
    .TILE_BUFFERS (TILE_BUFFERS)
  ) u_gain_fitter (
    .clk                   (clk),
    .rst_n                 (core_reset_n),
    .test_enable           (scan_en),
    .frame_start           (frame_start),
    .rescan_start          (rescan_start),
    .rescan_buffer         (rescan_buffer),
    .rescan_dx             (rescan_dx),
    .rescan_dy             (rescan_dy),
    .rescan_tile_read      (rescan_tile_read),
    .rescan_tile_address   (rescan_tile_address),
    .rescan_window_read    (rescan_window_read),
    .rescan_window_address (rescan_window_address),
    .rescan_busy           (rescan_busy),
    .rescan_done           (rescan_done),
    .tile_word_0           (tile_word_0),
    .tile_word_1           (tile_word_1),
    .window_words_0        (window_words_0),
    .window_words_1        (window_words_1),
    .solve_start           (solve_start),
    .solve_done            (solve_done),
    .g                     (g),
    .o                     (o),
    .degenerate            (degenerate),
    .g_rel                 (g_rel),
    .o_rel                 (o_rel),
    .full_field            (full_field),
    .commit                (commit)
  );

  // STITCH AND OUTPUT
  stitch_datapath u_stitch (
    .clk         (clk),
    .rst_n       (core_reset_n),
    .test_enable (scan_en),
    .active      (stitch_active),
    .width       (width),
    .height      (height),
    .roi_x0      (roi_x0),
    .roi_x1      (roi_x1),
    .roi_y0      (roi_y0),
    .roi_y1      (roi_y1),
    .dose_gain   (dose_gain),
    .alpha       (alpha),
    .seam_shift  (seam_shift),
    .g_rel       (g_rel),
    .o_rel       (o_rel),
    .frame_start (frame_start),
    .in_valid    (stitch_valid),
    .live_data   (live_head_data),
    .ref_data    (ref_head_data),
    .in_ready    (stitch_ready),
    .out_valid   (stitch_out_valid),
    .out_data    (stitch_out_data),
    .out_user    (stitch_out_user),
    .out_last    (stitch_out_last),
    .out_ready   (stitch_out_ready),
    .last_in     (unused_stitch_last_in),
    .empty       (stitch_empty),
    .abandon     (stitch_abandon)
  );

  output_stream u_output_stream (
    .clk         (clk),
    .rst_n       (core_reset_n),
    .test_enable (scan_en),
    .in_valid    (stitch_out_valid),
    .in_ready    (stitch_out_ready),
    .in_data     (stitch_out_data),
    .in_user     (stitch_out_user),
    .in_last     (stitch_out_last),
    .cmp_tdata   (cmp_tdata),
    .cmp_tvalid  (cmp_tvalid),
    .cmp_tuser   (cmp_tuser),
    .cmp_tlast   (cmp_tlast),
    .cmp_tready  (cmp_tready),
    .empty       (output_empty)
  );

  // CONTROL
  sequencer #(
    .TILE_BUFFERS (TILE_BUFFERS)
  ) u_sequencer (
    .clk                   (clk),
    .rst_n                 (core_reset_n),
    .test_enable           (scan_en),
    .snapshot_request      (snapshot_request),
    .snapshot_done         (snapshot_done),
    .configured_tile_count (configured_tile_count),
    .full_field_toggle     (full_field_toggle),
    .frame_start           (frame_start),
    .full_field            (full_field),
    .commit                (commit),
    .tile_count            (tile_count),
    .load_enable           (load_enable),
    .stitch_enable         (stitch_enable),
    .live_discard          (live_discard),
    .buffer_release        (buffer_release),
    .tile_loaded           (tile_loaded),
    .stitch_last           (stitch_last),
    .frame_request         (frame_request),
    .early_start           (early_start),
    .stitch_pending        (stitch_valid),
    .buffer_mode_0         (buffer_mode_0),
    .buffer_mode_1         (buffer_mode_1),
    .search_start          (search_start),
    .search_buffer         (search_buffer),
    .search_busy           (search_busy),
    .vector_valid          (vector_valid),
    .vector_dx             (vector_dx),
    .vector_dy             (vector_dy),
    .median_start          (median_start),
    .median_valid          (median_valid),
    .median_dx             (median_dx),
    .median_dy             (median_dy),
    .median_none           (median_none),
    .rescan_start          (rescan_start),
    .rescan_buffer         (rescan_buffer),
    .rescan_dx             (rescan_dx),
    .rescan_dy             (rescan_dy),
    .rescan_busy           (rescan_busy),
    .rescan_done           (rescan_done),
    .solve_start           (solve_start),
    .solve_done            (solve_done),
    .g                     (g),
    .o                     (o),
    .degenerate            (degenerate),
    .stitch_active         (stitch_active),
    .stitch_abandon        (stitch_abandon),
    .stitch_empty          (stitch_empty),
    .output_empty          (output_empty),
    .dma_shift_valid       (dma_shift_valid),
    .dma_shift_dx          (dma_shift_dx),
    .dma_shift_dy          (dma_shift_dy),
    .frames_done           (frames_done),
    .frames_abandoned      (frames_abandoned),
    .status_g              (status_g),
    .status_degenerate     (status_degenerate),
    .status_no_vector      (status_no_vector),
    .status_o              (status_o),
    .status_median_dx      (status_median_dx),
    .status_median_dy      (status_median_dy)
  );

  // REGISTERS
  register_ring #(
    .RING_NODE (RING_NODE),
    .ID        (ID)
  ) u_register_ring (
    .clk               (clk),
    .rst_n             (core_reset_n),
    .test_enable       (scan_en),
    .snapshot_request  (snapshot_request),
    .snapshot_done     (snapshot_done),
    .width             (width),
    .height            (height),
    .tile_count        (configured_tile_count),
    .roi_x0            (roi_x0),
    .roi_x1            (roi_x1),
    .roi_y0            (roi_y0),
    .roi_y1            (roi_y1),
    .dose_gain         (dose_gain),
    .alpha             (alpha),
    .seam_shift        (seam_shift),
    .full_field_toggle (full_field_toggle),
    .frames_done       (frames_done),
    .frames_abandoned  (frames_abandoned),
    .g                 (status_g),
    .degenerate        (status_degenerate),
    .no_vector         (status_no_vector),
    .o                 (status_o),
    .median_dx         (status_median_dx),
    .median_dy         (status_median_dy),
    .shift_dx          (dma_shift_dx),
    .shift_dy          (dma_shift_dy),
    .stream_errors     (stream_errors),
    .ring_clk          (ring_clk),
    .ring_rst_n        (ring_reset_n),
    .ring_in_valid     (ring_in_valid),
    .ring_in_data      (ring_in_data),
    .ring_out_valid    (ring_out_valid),
    .ring_out_data     (ring_out_data)
  );

  // PASS-THROUGH
  pass_through u_pass_through (
    .clk    (clk),
    .pt_in  (pt_in),
    .pt_out (pt_out)
  );

endmodule
