{
  "top": "bfer",
  "files": [
    "rtl/bfer_pkg.sv",
    "rtl/bfer.sv",
    "rtl/bfer_axi_slave.sv",
    "rtl/bfer_checker.sv",
    "rtl/bfer_clock_gate.sv",
    "rtl/bfer_counters.sv",
    "rtl/bfer_ctx_lookup.sv",
    "rtl/bfer_disposition.sv",
    "rtl/bfer_hash.sv",
    "rtl/bfer_ingress.sv",
    "rtl/bfer_lanes.sv",
    "rtl/bfer_reset.sv",
    "rtl/bfer_route_lookup.sv",
    "rtl/bfer_sram_2048x39.sv",
    "rtl/bfer_sram_256x128.sv",
    "rtl/bfer_sram_256x64.sv",
    "rtl/bfer_steer.sv",
    "rtl/bfer_table_port.sv",
    "rtl/bfer_walker.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 0.714,
      "target_ns": 0.714
    },
    {
      "port": "axi_clk",
      "period_ns": 1.428,
      "target_ns": 1.428
    }
  ],
  "reset": {
    "port": "core_rst_n",
    "active": "low",
    "sync": true
  },
  "more_resets": [
    {
      "port": "axi_rst_n",
      "active": "low",
      "sync": true
    }
  ],
  "bench": {
    "top": "bfer_tb",
    "files": [
      "model/bfer_model.sv",
      "tb/bfer_tb.sv"
    ],
    "inc": [
      "tb"
    ],
    "data": [],
    "seconds": 40,
    "plusargs": [
      "+test=outcomes",
      "+test=ready_random",
      "+test=counters",
      "+test=long_lists",
      "+test=list_limits",
      "+test=core_reset",
      "+test=axi_reset",
      "+test=table_writes",
      "+test=lane_order",
      "+test=workload"
    ],
    "timescale": "1ns/1ps"
  },
  "spec": "doc/spec.rst",
  "model": "model/bfer_model.sv",
  "macros": [
    "fakeram_256x64",
    "fakeram_256x128",
    "fakeram7_2048x39"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "constraints/bfer_func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_headers_mpps",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
