{
  "top": "rdv_top",
  "files": [
    "rtl/lib/*.sv",
    "rtl/part/*.sv",
    "rtl/top/*.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 1.0,
      "target_ns": 1.0
    },
    {
      "port": "scan_clk",
      "period_ns": 10.0,
      "target_ns": 10.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "bench": {
    "top": "rdv_tb",
    "files": [
      "tb/fakeram_256x128.v",
      "tb/fakeram_256x64.v",
      "model/*.sv",
      "tb/rdv_tb.sv"
    ],
    "inc": [],
    "data": [],
    "plusargs": [
      "+test=workload",
      "+test=window",
      "+test=same_peer",
      "+test=hot_queue",
      "+test=config_race",
      "+test=backpressure",
      "+test=reset_mid",
      "+test=reset_idle",
      "+test=bist",
      "+test=random +seed=1",
      "+test=miss",
      "+test=idle"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "model/*.sv",
  "macros": [
    "fakeram_256x64",
    "fakeram_256x128",
    "rdv_part"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/rdv_top/config.mk",
    "sdc": [
      "flow/sdc/rdv_top_func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_headers_per_cycle",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
