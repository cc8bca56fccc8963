{
  "top": "ecn_switch",
  "files": [
    "rtl/common/*.sv",
    "rtl/slice/*.sv",
    "rtl/top/*.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk_core",
      "period_ns": 8.333,
      "target_ns": 8.333
    },
    {
      "port": "clk_fabric",
      "period_ns": 20.0,
      "target_ns": 20.0
    }
  ],
  "reset": {
    "port": "rst_core_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "rst_fabric_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "ecn_tb",
    "files": [
      "tb/ecn_ref_model.sv",
      "tb/ecn_tb_stream_source.sv",
      "tb/ecn_tb_stream_sink.sv",
      "tb/ecn_tb_ahb_master.sv",
      "tb/ecn_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "plusargs": [
      "+test=unicast",
      "+test=flood,deep_queue",
      "+test=latency",
      "+test=workload",
      "+test=switchover,done_at_mac,held_dispatch,resend_after_flap,flap_sweep,release_behind_whole,release_behind_whole_ring",
      "+test=ring_close,receive_depth",
      "+test=flush",
      "+test=errors",
      "+test=core_reset,read_reset",
      "+test=fabric_reset",
      "+test=registers",
      "+test=ports,long_release,stalled_release"
    ],
    "timescale": "1ns/1ps"
  },
  "spec": "doc/interface.rst",
  "model": null,
  "macros": [
    "RM_IHPSG13_1P_512x32_c2_bm_bist",
    "RM_IHPSG13_1P_512x16_c2_bm_bist",
    "RM_IHPSG13_1P_512x64_c2_bm_bist",
    "ecn_slice"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/settings.tcl",
    "sdc": [
      "flow/sdc/ecn_switch_func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_cycles_per_frame",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
