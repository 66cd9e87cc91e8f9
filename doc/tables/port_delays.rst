Delay cells on the paths from the input ports to their first registers in run R91, and the worst hold slack
through each cell at ff_n40C_1v95 as built and with a buf_1 in its place (func mode, sign-off's extraction). Written by doc/tables/port_delays.py; do not edit.

=============================== ========= =============== =============== ============== ================ ===================
Ports                           Cells     Master          Gates from port Delay, ns      Hold, ns         Hold with buf_1, ns
=============================== ========= =============== =============== ============== ================ ===================
cmp_tready                      hold9740  clkdlybuf4s25_1 0               0.175          +0.302           +0.199
cmp_tready                      hold12382 clkbuf_1        2               0.063          +0.324           +0.324
dma_live_tdata[2..3, 18, 30]    4 cells   clkdlybuf4s50_1 0 to 1          0.306 to 0.318 +0.389 to +0.450 +0.143 to +0.203
28 of dma_live_tdata[0..31]     28 cells  dlygate4sd3_1   0 to 1          0.365 to 0.381 +0.394 to +0.444 +0.092 to +0.141
20 of dma_live_tdata[0..31]     34 cells  clkbuf_1        1 to 2          0.048 to 0.061 +0.213 to +0.450 +0.213 to +0.450
9 of dma_live_tdata[0..31]      9 cells   clkbuf_4        1               0.078 to 0.085 +0.351 to +0.408 +0.329 to +0.386
5 of dma_live_tdata[0..31]      5 cells   dlygate4sd1_1   1               0.139 to 0.150 +0.395 to +0.450 +0.331 to +0.387
dma_live_tdata[2, 30]           2 cells   dlygate4sd2_1   1               0.150 to 0.154 +0.389 to +0.406 +0.314 to +0.331
dma_live_tlast                  hold9619  dlygate4sd3_1   0               0.368          +0.414           +0.111
dma_live_tlast                  hold12473 clkbuf_1        1               0.053          +0.341           +0.341
dma_live_tuser                  hold12345 clkbuf_1        0               0.052          +0.352           +0.353
dma_live_tuser                  hold12442 clkbuf_1        0               0.052          +0.352           +0.353
dma_live_tuser                  hold12088 clkbuf_4        1               0.081          +0.352           +0.332
dma_live_tuser, dma_live_tvalid hold12098 buf_2           1               0.093          +0.378           +0.363
dma_live_tuser, dma_live_tvalid hold12113 clkdlybuf4s25_1 1               0.181          +0.405           +0.300
dma_live_tvalid                 hold12342 clkbuf_1        0               0.064          +0.357           +0.357
dma_live_tvalid                 hold12084 buf_1           1               0.140          +0.357           +0.357
dma_live_tvalid                 hold9731  clkbuf_1        2               0.059          +0.357           +0.357
dma_live_tvalid                 hold12105 clkbuf_1        3               0.057          +0.363           +0.363
dma_live_tvalid                 hold12447 clkbuf_1        3               0.058          +0.388           +0.388
dma_ref_tdata[6, 8, 22..23]     4 cells   buf_1           0               0.079 to 0.087 +0.263 to +0.330 +0.263 to +0.330
5 of dma_ref_tdata[0..31]       6 cells   buf_2           0 to 2          0.066 to 0.082 +0.287 to +0.349 +0.281 to +0.347
22 of dma_ref_tdata[0..31]      35 cells  clkbuf_1        0 to 2          0.048 to 0.058 +0.272 to +0.349 +0.272 to +0.349
8 of dma_ref_tdata[0..31]       8 cells   clkdlybuf4s50_1 0 to 1          0.310 to 0.341 +0.365 to +0.382 +0.135 to +0.166
5 of dma_ref_tdata[0..31]       6 cells   dlygate4sd1_1   0 to 2          0.138 to 0.157 +0.301 to +0.339 +0.232 to +0.275
dma_ref_tdata[11, 26]           2 cells   dlygate4sd2_1   0               0.169 to 0.170 +0.300 to +0.332 +0.218 to +0.250
17 of dma_ref_tdata[0..31]      17 cells  dlygate4sd3_1   0 to 1          0.367 to 0.386 +0.427 to +0.521 +0.127 to +0.229
dma_ref_tdata[28, 30]           2 cells   clkbuf_2        1               0.060          +0.337 to +0.338 +0.330 to +0.331
dma_ref_tlast                   hold12125 dlygate4sd3_1   1               0.370          +0.502           +0.201
dma_ref_tlast                   hold12102 clkbuf_1        2               0.056          +0.327           +0.327
dma_ref_tlast                   hold12432 clkbuf_1        2               0.049          +0.327           +0.327
dma_ref_tuser                   hold12136 buf_2           1               0.069          +0.270           +0.267
dma_ref_tuser                   hold12365 clkbuf_1        1               0.049          +0.270           +0.270
dma_ref_tuser                   hold12465 clkbuf_1        2               0.054          +0.287           +0.288
dma_ref_tvalid                  hold12101 clkbuf_1        1               0.094          +0.378           +0.378
dma_ref_tvalid                  hold12437 clkbuf_1        1               0.053          +0.372           +0.372
dma_ref_tvalid                  hold12106 dlygate4sd3_1   1               0.393          +0.551           +0.254
dma_ref_tvalid                  hold12358 clkbuf_1        3               0.071          +0.392           +0.392
34 of pt_in[0..71]              34 cells  clkbuf_1        0               0.056 to 0.060 +0.322 to +0.372 +0.323 to +0.372
6 of pt_in[0..71]               6 cells   clkbuf_4        0               0.084 to 0.085 +0.337 to +0.361 +0.315 to +0.340
16 of pt_in[0..71]              19 cells  clkdlybuf4s50_1 0               0.307 to 0.319 +0.315 to +0.457 +0.068 to +0.247
18 of pt_in[0..71]              18 cells  dlygate4sd1_1   0               0.141 to 0.149 +0.315 to +0.397 +0.251 to +0.333
4 of pt_in[0..71]               4 cells   dlygate4sd2_1   0               0.154 to 0.157 +0.349 to +0.387 +0.273 to +0.312
56 of pt_in[0..71]              56 cells  dlygate4sd3_1   0               0.365 to 0.385 +0.298 to +0.397 -0.003 to +0.094
scan_in[0]                      hold12440 clkbuf_1        0               0.052          +0.204           +0.204
=============================== ========= =============== =============== ============== ================ ===================

324 delay cells lie on the paths from 144 of the 172 input ports walked, each counted at the port with the fewest gates before it, and 2 of them would leave hold negative with a buf_1 in their place. The clock ports clk and ring_clk are not walked.
