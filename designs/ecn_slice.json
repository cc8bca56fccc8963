{
  "top": "ecn_slice",
  "files": [
    "rtl/common/ecn_sram_512x64.sv",
    "rtl/common/ecn_clock_gate.sv",
    "rtl/slice/*.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk_core",
      "period_ns": 8.333,
      "target_ns": 8.333
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "bench": {
    "top": "ecn_tb",
    "files": [
      "rtl/common/ecn_sram_512x32.sv",
      "rtl/common/ecn_sram_512x16.sv",
      "rtl/common/ecn_sync.sv",
      "rtl/common/ecn_reset_sync.sv",
      "rtl/top/*.sv",
      "tb/ecn_ref_model.sv",
      "tb/ecn_tb_stream_source.sv",
      "tb/ecn_tb_stream_sink.sv",
      "tb/ecn_tb_ahb_master.sv",
      "tb/ecn_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "instance": "dut.u_slice0",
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
    "RM_IHPSG13_1P_512x64_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/settings.tcl",
    "sdc": [
      "flow/sdc/ecn_slice_func.sdc"
    ]
  },
  "goal": {
    "figure": "setup_slack_ns",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
