Delay cells on the paths from the input ports to their first registers in run R49, and the worst hold slack
through each cell at ff_n40C_1v95 as built and with a buf_1 in its place (func mode, sign-off's extraction). Written by doc/tables/port_delays.py; do not edit.

================================= ========= =============== =============== ============== ================ ===================
Ports                             Cells     Master          Gates from port Delay, ns      Hold, ns         Hold with buf_1, ns
================================= ========= =============== =============== ============== ================ ===================
cmp_tready                        hold10231 clkbuf_1        0               0.061          +0.503           +0.503
cmp_tready                        hold9053  clkbuf_4        0               0.092          +0.343           +0.354
cmp_tready                        hold10230 dlygate4sd3_1   0               0.371          +0.503           +0.203
cmp_tready                        hold10393 buf_1           2               0.096          +0.383           +0.383
cmp_tready                        hold10413 buf_1           2               0.172          +0.460           +0.460
cmp_tready                        hold10416 buf_1           2               0.084          +0.371           +0.371
cmp_tready                        hold10411 buf_2           2               0.125          +0.403           +0.479
cmp_tready                        hold10228 clkbuf_1        2               0.056          +0.495           +0.495
cmp_tready                        hold10227 clkdlybuf4s50_1 2               0.318          +0.495           +0.247
cmp_tready                        hold10229 dlygate4sd1_1   2               0.150          +0.484           +0.401
7 of dma_live_tdata[0..31]        7 cells   clkdlybuf4s50_1 0               0.308 to 0.316 +0.278 to +0.307 +0.032 to +0.061
25 of dma_live_tdata[0..31]       25 cells  dlygate4sd3_1   0               0.365 to 0.375 +0.310 to +0.337 +0.006 to +0.034
dma_live_tlast                    hold9055  dlygate4sd3_1   0               0.368          +0.429           +0.126
dma_live_tuser                    hold10396 clkbuf_1        1               0.051          +0.245           +0.245
dma_live_tuser, dma_live_tvalid   hold10348 clkbuf_1        1               0.066          +0.233           +0.233
dma_live_tvalid                   hold10410 clkbuf_1        2               0.058          +0.281           +0.281
dma_ref_tdata[8, 29]              2 cells   buf_2           0               0.072 to 0.073 +0.217 to +0.225 +0.211 to +0.219
17 of dma_ref_tdata[0..31]        22 cells  clkbuf_1        0 to 2          0.050 to 0.059 +0.200 to +0.288 +0.200 to +0.288
dma_ref_tdata[15..17, 21..22, 28] 6 cells   clkdlybuf4s50_1 0 to 1          0.314 to 0.321 +0.311 to +0.331 +0.063 to +0.086
7 of dma_ref_tdata[0..31]         7 cells   dlygate4sd1_1   0 to 1          0.138 to 0.144 +0.228 to +0.281 +0.164 to +0.215
13 of dma_ref_tdata[0..31]        13 cells  dlygate4sd3_1   0 to 1          0.367 to 0.383 +0.394 to +0.417 +0.090 to +0.115
dma_ref_tdata[14]                 hold9021  clkdlybuf4s25_1 1               0.157          +0.309           +0.207
6 of dma_ref_tdata[0..31]         6 cells   dlygate4sd2_1   1               0.151 to 0.157 +0.221 to +0.278 +0.145 to +0.203
dma_ref_tlast                     hold9142  clkbuf_1        1               0.054          +0.225           +0.225
dma_ref_tlast                     hold10321 clkbuf_1        1               0.050          +0.225           +0.225
dma_ref_tlast                     hold10382 clkbuf_1        2               0.052          +0.272           +0.272
dma_ref_tuser                     hold9048  dlygate4sd3_1   1               0.370          +0.420           +0.119
dma_ref_tuser                     hold10371 clkbuf_1        2               0.052          +0.228           +0.228
dma_ref_tvalid                    hold9105  dlygate4sd3_1   3               0.371          +0.471           +0.171
pt_in[66..67, 71]                 3 cells   clkbuf_1        0               0.056 to 0.058 +0.323 to +0.329 +0.324 to +0.329
55 of pt_in[0..71]                55 cells  clkdlybuf4s50_1 0               0.308 to 0.324 +0.227 to +0.281 -0.021 to +0.046
17 of pt_in[0..71]                17 cells  dlygate4sd3_1   0               0.367 to 0.374 +0.272 to +0.329 -0.028 to +0.028
ring_in_data[4..7, 12, 14..15]    7 cells   clkbuf_1        0               0.059 to 0.070 +0.142 to +0.187 +0.142 to +0.187
ring_in_data[11]                  hold9070  clkbuf_2        0               0.072          +0.144           +0.129
ring_in_data[10]                  hold9054  clkbuf_4        0               0.085          +0.134           +0.105
ring_in_data[2]                   hold9052  dlygate4sd1_1   0               0.145          +0.196           +0.130
scan_in[0]                        hold9020  clkdlybuf4s50_1 0               0.313          +0.268           +0.032
================================= ========= =============== =============== ============== ================ ===================

195 delay cells lie on the paths from 154 of the 172 input ports walked, each counted at the port with the fewest gates before it, and 41 of them would leave hold negative with a buf_1 in their place. The clock ports clk and ring_clk are not walked.
