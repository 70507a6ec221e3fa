{
  "top": "knifefish_hrt",
  "files": [
    "build/release_1_7/src/rtl/hrt_pkg.sv",
    "build/release_1_7/src/rtl/hrt_sync.sv",
    "build/release_1_7/src/rtl/hrt_clock_gate.sv",
    "build/release_1_7/src/rtl/hrt_sram_2p64x64.sv",
    "build/release_1_7/src/rtl/hrt_sram_1p256x32.sv",
    "build/release_1_7/src/rtl/hrt_fifo.sv",
    "build/release_1_7/src/rtl/hrt_reset_sync.sv",
    "build/release_1_7/src/rtl/hrt_reset_ctrl.sv",
    "build/release_1_7/src/rtl/hrt_ingress.sv",
    "build/release_1_7/src/rtl/hrt_decode.sv",
    "build/release_1_7/src/rtl/hrt_regport.sv",
    "build/release_1_7/src/rtl/hrt_egress_queue.sv",
    "build/release_1_7/src/rtl/hrt_egress.sv",
    "build/release_1_7/src/rtl/hrt_return.sv",
    "build/release_1_7/src/rtl/hrt_tracker_first.sv",
    "build/release_1_7/src/rtl/hrt_tracker_encode.sv",
    "build/release_1_7/src/rtl/hrt_tracker_picker.sv",
    "build/release_1_7/src/rtl/hrt_tracker_entry.sv",
    "build/release_1_7/src/rtl/hrt_tracker.sv",
    "build/release_1_7/src/rtl/knifefish_hrt.sv"
  ],
  "inc": [],
  "clocks": [
    {"port": "clk", "period_ns": 1.052, "target_ns": 1.052},
    {"port": "cfg_clk", "period_ns": 10.0, "target_ns": 10.0}
  ],
  "reset": {"port": "rst_n", "active": "low", "sync": false},
  "more_resets": [{"port": "cfg_rst_n", "active": "low", "sync": false}],
  "bench": {
    "top": "knifefish_hrt_tb",
    "files": ["build/release_1_7/src/model/hrt_model.sv", "build/release_1_7/src/tb/hrt_tb_pkg.sv", "build/release_1_7/src/tb/knifefish_hrt_tb.sv"],
    "inc": [],
    "data": [],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": ["+test=workload", "+test=fill", "+test=chains", "+test=chains +seed=2",
                 "+test=backpressure", "+test=registers", "+test=bad_completions",
                 "+test=core_reset", "+test=cfg_reset", "+test=both_resets", "+test=starvation",
                 "+test=test_mode"]
  },
  "spec": "doc/specification.rst",
  "model": "build/release_1_7/src/model/hrt_model.sv",
  "macros": ["fakeregfile_64x64", "fakeram7_256x32", "hrt_tracker"],
  "platform": "asap7",
  "flow": {"config": "flow/knifefish_hrt_950_spares/block.mk", "sdc": ["constraints/knifefish_hrt_1_5.sdc"]},
  "goal": {"figure": null, "claimed": null},
  "lineage": {"kind": "own", "documents": []}
}
