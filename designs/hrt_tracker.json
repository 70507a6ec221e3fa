{
  "top": "hrt_tracker",
  "files": [
    "rtl/hrt_pkg.sv",
    "rtl/hrt_clock_gate.sv",
    "rtl/hrt_sram_2p64x64.sv",
    "rtl/hrt_tracker_first.sv",
    "rtl/hrt_tracker_encode.sv",
    "rtl/hrt_tracker_picker.sv",
    "rtl/hrt_tracker_entry.sv",
    "rtl/hrt_tracker.sv"
  ],
  "inc": [],
  "clocks": [
    {"port": "clk", "period_ns": 1.176, "target_ns": 1.176}
  ],
  "reset": {"port": "rst", "active": "high", "sync": true},
  "bench": {
    "top": "knifefish_hrt_tb",
    "instance": "dut.u_bank0",
    "files": [
      "rtl/hrt_sync.sv",
      "rtl/hrt_sram_1p256x32.sv",
      "rtl/hrt_fifo.sv",
      "rtl/hrt_reset_ctrl.sv",
      "rtl/hrt_ingress.sv",
      "rtl/hrt_decode.sv",
      "rtl/hrt_regport.sv",
      "rtl/hrt_egress_queue.sv",
      "rtl/hrt_egress.sv",
      "rtl/hrt_return.sv",
      "rtl/knifefish_hrt.sv",
      "model/hrt_model.sv",
      "tb/hrt_tb_pkg.sv",
      "tb/knifefish_hrt_tb.sv"
    ],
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
  "macros": ["fakeregfile_64x64"],
  "platform": "asap7",
  "flow": {"config": "flow/hrt_tracker/block.mk", "sdc": ["constraints/hrt_tracker.sdc"]},
  "goal": {"figure": null, "claimed": null},
  "lineage": {"kind": "own", "documents": []}
}
