{
  "top": "knifefish_hrt",
  "files": [
    "rtl/hrt_pkg.sv",
    "rtl/hrt_sync.sv",
    "rtl/hrt_clock_gate.sv",
    "rtl/hrt_sram_2p64x64.sv",
    "rtl/hrt_sram_1p256x32.sv",
    "rtl/hrt_fifo.sv",
    "rtl/hrt_reset_ctrl.sv",
    "rtl/hrt_ingress.sv",
    "rtl/hrt_decode.sv",
    "rtl/hrt_regport.sv",
    "rtl/hrt_egress_queue.sv",
    "rtl/hrt_egress.sv",
    "rtl/hrt_return.sv",
    "rtl/hrt_tracker_first.sv",
    "rtl/hrt_tracker_encode.sv",
    "rtl/hrt_tracker_picker.sv",
    "rtl/hrt_tracker_entry.sv",
    "rtl/hrt_tracker.sv",
    "rtl/knifefish_hrt.sv"
  ],
  "inc": [],
  "clocks": [
    {"port": "clk", "period_ns": 1.176, "target_ns": 1.176},
    {"port": "cfg_clk", "period_ns": 10.0, "target_ns": 10.0}
  ],
  "reset": {"port": "rst_n", "active": "low", "sync": false},
  "more_resets": [{"port": "cfg_rst_n", "active": "low", "sync": false}],
  "bench": {
    "top": "knifefish_hrt_tb",
    "files": ["model/hrt_model.sv", "tb/hrt_tb_pkg.sv", "tb/knifefish_hrt_tb.sv"],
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
  "model": "model/hrt_model.sv",
  "macros": ["fakeregfile_64x64", "fakeram7_256x32", "hrt_tracker"],
  "platform": "asap7",
  "flow": {"config": "flow/knifefish_hrt/block.mk", "sdc": ["constraints/knifefish_hrt.sdc"]},
  "goal": {"figure": null, "claimed": null},
  "lineage": {"kind": "own", "documents": []}
}
