--- a/rtl/gain_fitter.sv
+++ b/rtl/gain_fitter.sv
@@ -83,6 +83,12 @@
   logic        [15:0] reference_pixel_1;
   logic               fit_enable_0;
   logic               fit_enable_1;
+  logic               fit_pixels_0;
+  logic               fit_pixels_1;
+  (* keep *) logic [15:0] live_word_0;
+  (* keep *) logic [15:0] live_word_1;
+  (* keep *) logic [15:0] reference_word_0;
+  (* keep *) logic [15:0] reference_word_1;
   logic               input_last;
 
   logic        [15:0] live_operand_0;
@@ -131,6 +137,11 @@
     endcase
   endfunction
 
+  // Pixel inside the range limits 0 and 65535
+  function automatic logic in_range(input logic [15:0] pixel);
+    in_range = pixel != 16'h0000 && pixel != 16'hFFFF;
+  endfunction
+
   // RESCAN ADDRESSES
   // Window row r sits in macro r mod 3 at (r / 3) x 24 + column / 2.
   assign first_row = 5'(rescan_dy) + 5'd8;
@@ -269,28 +280,33 @@
 
   // INPUT STAGE
   // For an odd dx the even pixel is the high half of the word before, kept in carry_high.
+  // The words are kept as nets of their own, so that the metal-only change finds the new gates'
+  // inputs on the pixel registers' data nets.
+  assign live_word_0 = tile_word[15:0];
+  assign live_word_1 = tile_word[31:16];
+  assign reference_word_0 = odd_shift ? carry_high : window_word[15:0];
+  assign reference_word_1 = odd_shift ? window_word[15:0] : window_word[31:16];
+
   always_ff @(posedge pipeline_clock) begin
     carry_high <= carry_source;
-    live_pixel_0 <= tile_word[15:0];
-    live_pixel_1 <= tile_word[31:16];
-    if (odd_shift) begin
-      reference_pixel_0 <= carry_high;
-      reference_pixel_1 <= window_word[15:0];
-    end else begin
-      reference_pixel_0 <= window_word[15:0];
-      reference_pixel_1 <= window_word[31:16];
-    end
+    live_pixel_0 <= live_word_0;
+    live_pixel_1 <= live_word_1;
+    reference_pixel_0 <= reference_word_0;
+    reference_pixel_1 <= reference_word_1;
   end
 
-  // fit_enable_0 and fit_enable_1 load the same value here but must stay two registers, since a functional change rewrites their inputs.
+  // Each pixel is judged on the live and reference words that the same edge loads above.
+  assign fit_pixels_0 = in_range(live_word_0) && in_range(reference_word_0);
+  assign fit_pixels_1 = in_range(live_word_1) && in_range(reference_word_1);
+
   always_ff @(posedge pipeline_clock or negedge rst_n) begin
     if (!rst_n) begin
       fit_enable_0 <= 1'b0;
       fit_enable_1 <= 1'b0;
       input_last <= 1'b0;
     end else begin
-      fit_enable_0 <= data_pair;
-      fit_enable_1 <= data_pair;
+      fit_enable_0 <= data_pair && fit_pixels_0;
+      fit_enable_1 <= data_pair && fit_pixels_1;
       input_last <= data_last;
     end
   end
--- a/rtl/roi_reducer.sv
+++ b/rtl/roi_reducer.sv
@@ -3,7 +3,7 @@
   parameter int LANES = 30,
   parameter int RING_NODE = 1,
   parameter int TILE_BUFFERS = 2,
-  parameter logic [31:0] ID = 32'h524F_4907
+  parameter logic [31:0] ID = 32'h524F_4908
 ) (
   input  logic        clk,
   input  logic        rst_n,
--- a/rtl/roi_reducer_m4.sv
+++ b/rtl/roi_reducer_m4.sv
@@ -43,7 +43,7 @@
 
   roi_reducer #(
     .TILE_BUFFERS (1),
-    .ID           (32'h524F_4D03)
+    .ID           (32'h524F_4D04)
   ) u_core (
     .*
   );
