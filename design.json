{
  "top": "roi_reducer",
  "files": [
    "rtl/sync_2ff.sv",
    "rtl/reset_sync.sv",
    "rtl/clock_gate.sv",
    "rtl/sram_512x32.sv",
    "rtl/skid_buffer.sv",
    "rtl/stream_input.sv",
    "rtl/output_stream.sv",
    "rtl/pass_through.sv",
    "rtl/handshake_sender.sv",
    "rtl/handshake_requester.sv",
    "rtl/ring_node.sv",
    "rtl/identification_bit.sv",
    "rtl/ring_registers.sv",
    "rtl/register_ring.sv",
    "rtl/tile_loader.sv",
    "rtl/search_read_stage.sv",
    "rtl/tile_buffer.sv",
    "rtl/sad_lane.sv",
    "rtl/search_schedule.sv",
    "rtl/vector_median.sv",
    "rtl/sad_array.sv",
    "rtl/pipelined_multiplier.sv",
    "rtl/fit_solver.sv",
    "rtl/gain_fitter.sv",
    "rtl/stitch_pixel.sv",
    "rtl/stitch_datapath.sv",
    "rtl/sequencer.sv",
    "rtl/roi_reducer.sv"
  ],
  "inc": ["rtl"],
  "clocks": [
    {"port": "clk", "period_ns": 13.333, "target_ns": 13.333},
    {"port": "ring_clk", "period_ns": 50.0, "target_ns": 50.0}
  ],
  "reset": {"port": "rst_n", "active": "low", "sync": false},
  "more_resets": [{"port": "ring_rst_n", "active": "low", "sync": false}],
  "bench": {
    "top": "roi_reducer_tb",
    "files": [
      "tb/pass_through_check.sv",
      "tb/stream_hold_check.sv",
      "tb/roi_reducer_tb.sv"
    ],
    "inc": [],
    "data": [
      "build/vectors"
    ],
    "seconds": 25,
    "timescale": "1ns/1ps",
    "defines": {"BENCH_TOP": "roi_reducer", "ID_EXPECTED": "524F4907"},
    "plusargs": [
      "+test=workload +seed=1",
      "+test=stalls +seed=2",
      "+test=reset_alone +seed=3",
      "+test=reset_both +seed=4 +verilator+rand+reset+2 +verilator+seed+4",
      "+test=reset_snapshot +seed=5",
      "+test=reset_status +seed=6",
      "+test=early +seed=7",
      "+test=stream_errors +seed=8",
      "+test=steady +seed=9",
      "+test=fit +seed=10",
      "+test=tiles +seed=11",
      "+test=registers +seed=12"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "model/roi_model.py",
  "macros": ["sky130_sram_2kbyte_1rw1r_32x512_8"],
  "platform": "sky130hd",
  "flow": {"config": "flow/config.mk", "sdc": ["constraints/roi_reducer_func.sdc"]},
  "goal": {"figure": "bench_frame_cycles", "claimed": null},
  "lineage": {"kind": "own", "documents": []}
}
