Delay cells on the paths from the input ports to their first registers in run R74, and the worst hold slack
through each cell at ff_n40C_1v95 as built and with a buf_1 in its place (func mode, sign-off's extraction). Written by doc/tables/port_delays.py; do not edit.

=========================== ========= =============== =============== ============== ================ ===================
Ports                       Cells     Master          Gates from port Delay, ns      Hold, ns         Hold with buf_1, ns
=========================== ========= =============== =============== ============== ================ ===================
cmp_tready                  hold9055  clkbuf_4        0               0.081          +0.254           +0.250
cmp_tready                  hold10335 buf_2           1               0.085          +0.289           +0.285
cmp_tready                  hold10340 clkbuf_1        1               0.057          +0.254           +0.254
cmp_tready                  hold10193 buf_1           2               0.119          +0.380           +0.380
cmp_tready                  hold10371 buf_1           2               0.111          +0.547           +0.547
cmp_tready                  hold10401 buf_1           2               0.131          +0.454           +0.454
cmp_tready                  hold10228 clkbuf_1        2               0.057          +0.289           +0.289
cmp_tready                  hold10374 clkbuf_1        2               0.068          +0.492           +0.492
cmp_tready                  hold10372 clkbuf_1        3               0.068          +0.431           +0.431
cmp_tready                  hold10370 clkbuf_2        3               0.077          +0.476           +0.469
cmp_tready                  hold10221 clkbuf_4        3               0.080          +0.321           +0.295
cmp_tready                  hold10191 clkdlybuf4s50_1 3               0.324          +0.578           +0.367
cmp_tready                  hold10259 dlygate4sd1_1   3               0.150          +0.301           +0.220
cmp_tready                  hold10260 dlygate4sd1_1   3               0.152          +0.309           +0.228
cmp_tready                  hold10188 dlygate4sd2_1   3               0.146          +0.476           +0.382
cmp_tready                  hold10248 dlygate4sd2_1   3               0.165          +0.353           +0.261
cmp_tready                  hold10330 buf_2           4               0.064          +0.417           +0.404
cmp_tready                  hold10190 clkbuf_1        4               0.064          +0.417           +0.418
cmp_tready                  hold10229 clkbuf_1        4               0.054          +0.334           +0.334
cmp_tready                  hold10231 clkbuf_1        4               0.066          +0.339           +0.339
cmp_tready                  hold10252 clkbuf_1        4               0.065          +0.274           +0.274
cmp_tready                  hold10329 clkbuf_1        4               0.064          +0.397           +0.397
cmp_tready                  hold10331 clkbuf_1        4               0.051          +0.418           +0.419
cmp_tready                  hold10373 clkbuf_1        4               0.067          +0.384           +0.384
cmp_tready                  hold10381 clkbuf_1        4               0.050          +0.334           +0.334
cmp_tready                  hold10395 clkbuf_1        4               0.051          +0.339           +0.339
cmp_tready                  hold10402 clkbuf_1        4               0.051          +0.363           +0.363
cmp_tready                  hold10405 clkbuf_1        4               0.051          +0.365           +0.365
cmp_tready                  hold10409 clkbuf_1        4               0.053          +0.354           +0.354
cmp_tready                  hold10186 clkdlybuf4s50_1 4               0.325          +0.548           +0.307
cmp_tready                  hold10187 clkdlybuf4s50_1 4               0.323          +0.537           +0.295
cmp_tready                  hold10245 dlygate4sd1_1   4               0.150          +0.312           +0.248
cmp_tready                  hold10246 dlygate4sd1_1   4               0.152          +0.315           +0.251
cmp_tready                  hold10249 dlygate4sd1_1   4               0.150          +0.323           +0.259
cmp_tready                  hold10250 dlygate4sd1_1   4               0.150          +0.329           +0.265
cmp_tready                  hold10269 dlygate4sd1_1   4               0.149          +0.308           +0.244
cmp_tready                  hold10270 dlygate4sd1_1   4               0.149          +0.307           +0.243
cmp_tready                  hold10189 dlygate4sd2_1   4               0.166          +0.418           +0.344
cmp_tready                  hold10237 dlygate4sd2_1   4               0.165          +0.365           +0.291
cmp_tready                  hold10238 dlygate4sd2_1   4               0.162          +0.316           +0.241
cmp_tready                  hold10239 dlygate4sd2_1   4               0.161          +0.363           +0.288
cmp_tready                  hold10241 dlygate4sd2_1   4               0.162          +0.322           +0.247
cmp_tready                  hold10242 dlygate4sd2_1   4               0.161          +0.322           +0.247
cmp_tready                  hold10244 dlygate4sd2_1   4               0.162          +0.323           +0.248
cmp_tready                  hold10262 dlygate4sd2_1   4               0.164          +0.354           +0.280
cmp_tready                  hold10263 dlygate4sd2_1   4               0.160          +0.306           +0.232
cmp_tready                  hold10264 dlygate4sd2_1   4               0.161          +0.306           +0.232
cmp_tready                  hold10265 dlygate4sd2_1   4               0.161          +0.313           +0.238
cmp_tready                  hold10266 dlygate4sd2_1   4               0.165          +0.314           +0.239
cmp_tready                  hold10267 dlygate4sd2_1   4               0.161          +0.310           +0.235
cmp_tready                  hold10268 dlygate4sd2_1   4               0.163          +0.314           +0.239
dma_live_tdata[14]          hold9060  buf_2           1               0.066          +0.173           +0.169
12 of dma_live_tdata[0..31] 12 cells  clkbuf_1        1               0.049 to 0.055 +0.184 to +0.209 +0.184 to +0.209
4 of dma_live_tdata[0..31]  4 cells   clkbuf_2        1               0.060 to 0.061 +0.175 to +0.208 +0.167 to +0.203
6 of dma_live_tdata[0..31]  6 cells   clkbuf_4        1               0.078 to 0.081 +0.172 to +0.209 +0.150 to +0.192
dma_live_tdata[10]          hold9045  dlygate4sd1_1   1               0.138          +0.204           +0.140
dma_live_tlast              hold11075 clkbuf_1        1               0.049          +0.202           +0.202
dma_live_tlast              hold9054  clkbuf_2        1               0.061          +0.202           +0.196
25 of dma_ref_tdata[0..31]  25 cells  clkbuf_1        1               0.051 to 0.054 +0.210 to +0.262 +0.210 to +0.262
32 of pt_in[0..71]          32 cells  clkbuf_1        0               0.056 to 0.059 +0.296 to +0.330 +0.296 to +0.331
6 of pt_in[0..71]           6 cells   clkbuf_4        0               0.083 to 0.086 +0.318 to +0.324 +0.298 to +0.303
16 of pt_in[0..71]          16 cells  clkdlybuf4s50_1 0               0.308 to 0.321 +0.295 to +0.304 +0.047 to +0.057
19 of pt_in[0..71]          19 cells  dlygate4sd1_1   0               0.141 to 0.145 +0.295 to +0.342 +0.230 to +0.278
5 of pt_in[0..71]           5 cells   dlygate4sd2_1   0               0.153 to 0.156 +0.303 to +0.341 +0.228 to +0.266
56 of pt_in[0..71]          56 cells  dlygate4sd3_1   0               0.367 to 0.379 +0.265 to +0.342 -0.037 to +0.040
ring_in_data[7]             hold9046  buf_4           0               0.083          +0.186           +0.173
4 of ring_in_data[0..15]    4 cells   clkbuf_1        0               0.059 to 0.071 +0.164 to +0.197 +0.165 to +0.197
ring_in_data[8, 15]         2 cells   clkbuf_2        0               0.071 to 0.079 +0.156 to +0.174 +0.143 to +0.152
ring_in_data[5, 9, 11]      3 cells   clkbuf_4        0               0.080 to 0.085 +0.153 to +0.177 +0.129 to +0.147
ring_in_data[1, 10, 12..14] 5 cells   dlygate4sd1_1   0               0.137 to 0.140 +0.185 to +0.197 +0.120 to +0.131
ring_in_valid               hold9032  dlygate4sd1_1   0               0.145          +0.201           +0.139
=========================== ========= =============== =============== ============== ================ ===================

252 delay cells lie on the paths from 135 of the 172 input ports walked, each counted at the port with the fewest gates before it, and 12 of them would leave hold negative with a buf_1 in their place. The clock ports clk and ring_clk are not walked.
