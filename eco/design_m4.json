{
  "top": "roi_reducer_m4",
  "files": [
    "build/eco/src/rtl/sync_2ff.sv",
    "build/eco/src/rtl/reset_sync.sv",
    "build/eco/src/rtl/clock_gate.sv",
    "build/eco/src/rtl/sram_512x32.sv",
    "build/eco/src/rtl/skid_buffer.sv",
    "build/eco/src/rtl/stream_input.sv",
    "build/eco/src/rtl/output_stream.sv",
    "build/eco/src/rtl/pass_through.sv",
    "build/eco/src/rtl/handshake_sender.sv",
    "build/eco/src/rtl/handshake_requester.sv",
    "build/eco/src/rtl/ring_node.sv",
    "build/eco/src/rtl/identification_bit.sv",
    "build/eco/src/rtl/ring_registers.sv",
    "build/eco/src/rtl/register_ring.sv",
    "build/eco/src/rtl/tile_loader.sv",
    "build/eco/src/rtl/search_read_stage.sv",
    "build/eco/src/rtl/tile_buffer.sv",
    "build/eco/src/rtl/sad_lane.sv",
    "build/eco/src/rtl/search_schedule.sv",
    "build/eco/src/rtl/vector_median.sv",
    "build/eco/src/rtl/sad_array.sv",
    "build/eco/src/rtl/pipelined_multiplier.sv",
    "build/eco/src/rtl/fit_solver.sv",
    "build/eco/src/rtl/gain_fitter.sv",
    "build/eco/src/rtl/stitch_pixel.sv",
    "build/eco/src/rtl/stitch_datapath.sv",
    "build/eco/src/rtl/sequencer.sv",
    "build/eco/src/rtl/roi_reducer.sv",
    "build/eco/src/rtl/roi_reducer_m4.sv"
  ],
  "inc": ["build/eco/src/rtl"],
  "clocks": [
    {"port": "clk", "period_ns": 13.333, "target_ns": 13.333},
    {"port": "ring_clk", "period_ns": 50.0, "target_ns": 50.0}
  ],
  "reset": {"port": "rst_n", "active": "low", "sync": false},
  "more_resets": [{"port": "ring_rst_n", "active": "low", "sync": false}],
  "bench": {
    "top": "roi_reducer_tb",
    "defines": {"BENCH_TOP": "roi_reducer_m4", "ID_EXPECTED": "524F4D04"},
    "files": [
      "build/eco/src/tb/pass_through_check.sv",
      "build/eco/src/tb/stream_hold_check.sv",
      "build/eco/src/tb/roi_reducer_tb.sv"
    ],
    "inc": [],
    "data": [
      "build/m4/eco/vectors"
    ],
    "seconds": 25,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload +seed=1 +vectors=build/m4/eco/vectors",
      "+test=stalls +seed=2 +vectors=build/m4/eco/vectors",
      "+test=reset_alone +seed=3 +vectors=build/m4/eco/vectors",
      "+test=reset_both +seed=4 +verilator+rand+reset+2 +verilator+seed+4 +vectors=build/m4/eco/vectors",
      "+test=reset_snapshot +seed=5 +vectors=build/m4/eco/vectors",
      "+test=reset_status +seed=6 +vectors=build/m4/eco/vectors",
      "+test=early +seed=7 +vectors=build/m4/eco/vectors",
      "+test=stream_errors +seed=8 +vectors=build/m4/eco/vectors",
      "+test=steady +seed=9 +vectors=build/m4/eco/vectors",
      "+test=fit_eco +seed=10 +vectors=build/m4/eco/vectors",
      "+test=tiles +seed=11 +vectors=build/m4/eco/vectors",
      "+test=registers +seed=12 +vectors=build/m4/eco/vectors"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "model/roi_model.py",
  "macros": ["sky130_sram_2kbyte_1rw1r_32x512_8"],
  "platform": "sky130hd",
  "flow": {"config": "flow/config_m4.mk", "sdc": ["constraints/roi_reducer_func.sdc"]},
  "goal": {"figure": "bench_frame_cycles", "claimed": null},
  "lineage": {"kind": "own", "documents": []}
}
