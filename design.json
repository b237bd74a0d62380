{
  "top": "rq_decoder",
  "files": [
    "rtl/rqd_pkg.sv",
    "rtl/rqd_sync.sv",
    "rtl/rqd_reset_sync.sv",
    "rtl/rqd_clock_gate.sv",
    "rtl/rqd_sram_2048x39.sv",
    "rtl/rqd_sram_256x64.sv",
    "rtl/rqd_sram_256x128.sv",
    "rtl/rqd_sram_256x256.sv",
    "rtl/rqd_rand_table.sv",
    "rtl/rqd_modulo.sv",
    "rtl/rqd_tuple.sv",
    "rtl/rqd_ingress.sv",
    "rtl/rqd_egress.sv",
    "rtl/rqd_peel_buckets.sv",
    "rtl/rqd_peel_table.sv",
    "rtl/rqd_peel.sv",
    "rtl/rqd_dense_lanes.sv",
    "rtl/rqd_dense_fifo.sv",
    "rtl/rqd_dense_hdpc.sv",
    "rtl/rqd_dense_gauss.sv",
    "rtl/rqd_dense_backsub.sv",
    "rtl/rqd_dense.sv",
    "rtl/rqd_dispatch.sv",
    "rtl/rqd_xbar.sv",
    "rtl/rqd_engine.sv",
    "rtl/rqd_bank.sv",
    "rtl/rqd_ctrl.sv",
    "rtl/rqd_apb_regs.sv",
    "rtl/rqd_core_glue.sv",
    "rtl/rq_decoder.sv"
  ],
  "inc": [],
  "clocks": [
    {"port": "clk", "period_ns": 0.833, "target_ns": 0.833},
    {"port": "pclk", "period_ns": 5.0, "target_ns": 5.0}
  ],
  "reset": {"port": "rst_n", "active": "low", "sync": false},
  "more_resets": [
    {"port": "presetn", "active": "low", "sync": false}
  ],
  "bench": {
    "top": "rq_decoder_tb",
    "files": ["tb/rq_decoder_port_checker.sv", "tb/rq_decoder_tb.sv"],
    "inc": [],
    "data": ["tests/cases"],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "defines": ["RQD_SRAM_CHECKS"],
    "plusargs": ["+test=workload", "+test=small", "+test=k405", "+test=stalls", "+test=surplus", "+test=presetn_sweep", "+test=start_in_reset", "+test=reset_edges", "+test=failures", "+test=resets_midtraffic", "+test=apb", "+test=drain"]
  },
  "spec": "doc/specification.rst",
  "model": "model/decoder.py",
  "macros": ["fakeram7_2048x39", "fakeram_256x64", "fakeram_256x128", "fakeram7_256x256"],
  "platform": "asap7",
  "flow": {"config": "flow/settings.mk", "sdc": ["constraints/func.sdc", "constraints/shift.sdc"]},
  "goal": {"figure": "bench_peak_share_pct", "claimed": null},
  "lineage": {"kind": "own", "documents": []}
}
