{
  "top": "encap_lane",
  "files": [
    "rtl/encap_pkg.sv",
    "rtl/clock_gate.sv",
    "rtl/sram_256x128.sv",
    "rtl/stream_skid.sv",
    "rtl/lane_checksum.sv",
    "rtl/lane_drop.sv",
    "rtl/lane_field_patcher.sv",
    "rtl/lane_fifo.sv",
    "rtl/lane_flow_hash.sv",
    "rtl/lane_head_fifo.sv",
    "rtl/lane_lookup.sv",
    "rtl/lane_merge_shifter.sv",
    "rtl/lane_pop_aligner.sv",
    "rtl/lane_template_store.sv",
    "rtl/encap_lane.sv"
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
    "top": "capstan_tb",
    "files": [
      "rtl/capstan_encap.sv",
      "rtl/table_replica.sv",
      "rtl/table_secded_decode.sv",
      "rtl/table_secded_encode.sv",
      "rtl/top_cfg_decoder.sv",
      "rtl/top_counters.sv",
      "rtl/top_egress_skid.sv",
      "rtl/top_popcount.sv",
      "rtl/top_reply_merge.sv",
      "rtl/top_reset.sv",
      "rtl/tunnel_table.sv",
      "model/encap_model_pkg.sv",
      "tb/bench_pkg.sv",
      "tb/capstan_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=random +seed=1",
      "+test=random +seed=2",
      "+test=gaps",
      "+test=one_beat,rate",
      "+test=config",
      "+test=ecc",
      "+test=drops",
      "+test=reset",
      "+test=drain",
      "+test=order",
      "+test=kinds"
    ],
    "instance": "dut.u_lane0"
  },
  "spec": "doc/interface.rst",
  "model": "model/encap_model_pkg.sv",
  "macros": [
    "fakeram_256x128"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/encap_lane/config.mk",
    "sdc": [
      "constraints/encap_lane.sdc"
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
