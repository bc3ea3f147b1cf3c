{
  "top": "skipper_rsu",
  "files": [
    "rtl/rsu_pkg.sv",
    "rtl/rsu_clock_gate.sv",
    "rtl/rsu_reset.sv",
    "rtl/rsu_sram_256x128.sv",
    "rtl/rsu_request.sv",
    "rtl/rsu_permute_ctrl.sv",
    "rtl/rsu_decode.sv",
    "rtl/rsu_pass_select.sv",
    "rtl/rsu_route_ctrl.sv",
    "rtl/rsu_bank_ctrl.sv",
    "rtl/rsu_bank.sv",
    "rtl/rsu_butterfly_stage.sv",
    "rtl/rsu_forward.sv",
    "rtl/rsu_scan_combine.sv",
    "rtl/rsu_scan_tree.sv",
    "rtl/rsu_response.sv",
    "rtl/skipper_rsu.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 1.0,
      "target_ns": 1.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": true
  },
  "bench": {
    "top": "skipper_rsu_tb",
    "files": [
      "tb/skipper_rsu_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=forward",
      "+test=conflicts",
      "+test=scatter",
      "+test=permute",
      "+test=scan",
      "+test=config",
      "+test=bankstall",
      "+test=throttle",
      "+test=reset",
      "+test=backpressure +seed=2",
      "+test=random +seed=3"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/rsu_model.py",
  "macros": [
    "fakeram_256x128"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "constraints/skipper_rsu.sdc"
    ]
  },
  "goal": {
    "figure": "bench_stream_bytes_per_cycle",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
