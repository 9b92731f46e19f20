{
  "top": "icp_top",
  "files": [
    "rtl/common/icp_pkg.sv",
    "rtl/common/clock_gate.sv",
    "rtl/common/reset_sync.sv",
    "rtl/tile/*.sv",
    "rtl/top/solver_pkg.sv",
    "rtl/top/*.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 1.111,
      "target_ns": 1.111
    },
    {
      "port": "clk_lite",
      "period_ns": 2.222,
      "target_ns": 2.222
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "bench": {
    "top": "icp_tb",
    "files": [
      "tb/axil_master.sv",
      "tb/stream_source.sv",
      "tb/icp_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 30,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=reload",
      "+test=converge",
      "+test=maps",
      "+test=reset",
      "+test=degenerate",
      "+test=limits",
      "+test=stream",
      "+test=registers",
      "+test=burst",
      "+test=search",
      "+test=exact"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/icp.py",
  "macros": [
    "fakeram_256x128",
    "fakeram_256x64",
    "icp_tile"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/top/settings.tcl",
    "sdc": [
      "constraints/icp_top.sdc",
      "constraints/icp_top_func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_cycles_per_correspondence",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
