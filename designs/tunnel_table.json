{
  "top": "tunnel_table",
  "files": [
    "rtl/encap_pkg.sv",
    "rtl/clock_gate.sv",
    "rtl/sram_256x128.sv",
    "rtl/table_secded_encode.sv",
    "rtl/table_secded_decode.sv",
    "rtl/table_replica.sv",
    "rtl/tunnel_table.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.74,
      "target_ns": 0.74
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": true
  },
  "bench": {
    "top": "table_tb",
    "files": [
      "model/encap_model_pkg.sv",
      "tb/bench_pkg.sv",
      "tb/table_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+seed=1"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "model/encap_model_pkg.sv",
  "macros": [
    "fakeram_256x128"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/tunnel_table/config.mk",
    "sdc": [
      "constraints/tunnel_table.sdc"
    ]
  },
  "goal": {
    "figure": null,
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
