{
  "top": "rdv_part",
  "files": [
    "rtl/lib/rdv_sram_way.sv",
    "rtl/lib/rdv_clock_gate.sv",
    "rtl/lib/rdv_march.sv",
    "rtl/part/*.sv"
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
    "top": "rdv_tb",
    "files": [
      "rtl/lib/rdv_clock_mux.sv",
      "rtl/lib/rdv_reset_sync.sv",
      "rtl/lib/rdv_skid.sv",
      "rtl/lib/rdv_sram_queue.sv",
      "rtl/top/*.sv",
      "tb/fakeram_256x128.v",
      "tb/fakeram_256x64.v",
      "model/*.sv",
      "tb/rdv_tb.sv"
    ],
    "inc": [],
    "data": [],
    "instance": "dut.u_part0",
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
    "fakeram_256x128"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/rdv_part/config.mk",
    "sdc": [
      "flow/sdc/rdv_part_func.sdc"
    ]
  },
  "goal": {
    "figure": "utilisation_pct",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
