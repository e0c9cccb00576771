{
  "top": "naknek_csf",
  "files": [
    "rtl/csf_config_pkg.sv",
    "rtl/csf_sync.sv",
    "rtl/csf_reset_sync.sv",
    "rtl/csf_clock_gate.sv",
    "rtl/csf_lane_rx.sv",
    "rtl/csf_elastic_buffer.sv",
    "rtl/csf_deskew.sv",
    "rtl/csf_frame_tracker.sv",
    "rtl/csf_slot_scan.sv",
    "rtl/csf_slot_state.sv",
    "rtl/csf_gmp_sweep.sv",
    "rtl/csf_lane_tag.sv",
    "rtl/csf_lo_hunter.sv",
    "rtl/csf_trib_tracker.sv",
    "rtl/csf_insert.sv",
    "rtl/csf_ring_node.sv",
    "rtl/csf_port_regs.sv",
    "rtl/csf_port.sv",
    "rtl/csf_clock_mux.sv",
    "rtl/csf_pipe.sv",
    "rtl/csf_sram_128x64.sv",
    "rtl/csf_engine_decide.sv",
    "rtl/csf_engine_phase.sv",
    "rtl/csf_engine.sv",
    "rtl/naknek_csf.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 0.9771,
      "target_ns": 0.9771
    },
    {
      "port": "p0_lane0_clk",
      "period_ns": 2.3464,
      "target_ns": 2.3464
    },
    {
      "port": "p0_lane1_clk",
      "period_ns": 2.3464,
      "target_ns": 2.3464
    },
    {
      "port": "p0_lane2_clk",
      "period_ns": 2.3464,
      "target_ns": 2.3464
    },
    {
      "port": "p0_lane3_clk",
      "period_ns": 2.3464,
      "target_ns": 2.3464
    },
    {
      "port": "p1_lane0_clk",
      "period_ns": 2.3464,
      "target_ns": 2.3464
    },
    {
      "port": "p1_lane1_clk",
      "period_ns": 2.3464,
      "target_ns": 2.3464
    },
    {
      "port": "p1_lane2_clk",
      "period_ns": 2.3464,
      "target_ns": 2.3464
    },
    {
      "port": "p1_lane3_clk",
      "period_ns": 2.3464,
      "target_ns": 2.3464
    },
    {
      "port": "p2_lane0_clk",
      "period_ns": 2.3464,
      "target_ns": 2.3464
    },
    {
      "port": "p2_lane1_clk",
      "period_ns": 2.3464,
      "target_ns": 2.3464
    },
    {
      "port": "p2_lane2_clk",
      "period_ns": 2.3464,
      "target_ns": 2.3464
    },
    {
      "port": "p2_lane3_clk",
      "period_ns": 2.3464,
      "target_ns": 2.3464
    },
    {
      "port": "p3_lane0_clk",
      "period_ns": 2.3464,
      "target_ns": 2.3464
    },
    {
      "port": "p3_lane1_clk",
      "period_ns": 2.3464,
      "target_ns": 2.3464
    },
    {
      "port": "p3_lane2_clk",
      "period_ns": 2.3464,
      "target_ns": 2.3464
    },
    {
      "port": "p3_lane3_clk",
      "period_ns": 2.3464,
      "target_ns": 2.3464
    },
    {
      "port": "p4_lane0_clk",
      "period_ns": 2.3464,
      "target_ns": 2.3464
    },
    {
      "port": "p4_lane1_clk",
      "period_ns": 2.3464,
      "target_ns": 2.3464
    },
    {
      "port": "p4_lane2_clk",
      "period_ns": 2.3464,
      "target_ns": 2.3464
    },
    {
      "port": "p4_lane3_clk",
      "period_ns": 2.3464,
      "target_ns": 2.3464
    },
    {
      "port": "p5_lane0_clk",
      "period_ns": 2.3464,
      "target_ns": 2.3464
    },
    {
      "port": "p5_lane1_clk",
      "period_ns": 2.3464,
      "target_ns": 2.3464
    },
    {
      "port": "p5_lane2_clk",
      "period_ns": 2.3464,
      "target_ns": 2.3464
    },
    {
      "port": "p5_lane3_clk",
      "period_ns": 2.3464,
      "target_ns": 2.3464
    },
    {
      "port": "p6_lane0_clk",
      "period_ns": 2.3464,
      "target_ns": 2.3464
    },
    {
      "port": "p6_lane1_clk",
      "period_ns": 2.3464,
      "target_ns": 2.3464
    },
    {
      "port": "p6_lane2_clk",
      "period_ns": 2.3464,
      "target_ns": 2.3464
    },
    {
      "port": "p6_lane3_clk",
      "period_ns": 2.3464,
      "target_ns": 2.3464
    },
    {
      "port": "p7_lane0_clk",
      "period_ns": 2.3464,
      "target_ns": 2.3464
    },
    {
      "port": "p7_lane1_clk",
      "period_ns": 2.3464,
      "target_ns": 2.3464
    },
    {
      "port": "p7_lane2_clk",
      "period_ns": 2.3464,
      "target_ns": 2.3464
    },
    {
      "port": "p7_lane3_clk",
      "period_ns": 2.3464,
      "target_ns": 2.3464
    },
    {
      "port": "ring_clk",
      "period_ns": 10.0,
      "target_ns": 10.0
    },
    {
      "port": "scan_clk",
      "period_ns": null,
      "target_ns": 10.0
    }
  ],
  "reset": {
    "port": "core_rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "ring_rst_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "p0_lane0_rst_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "p0_lane1_rst_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "p0_lane2_rst_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "p0_lane3_rst_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "p1_lane0_rst_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "p1_lane1_rst_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "p1_lane2_rst_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "p1_lane3_rst_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "p2_lane0_rst_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "p2_lane1_rst_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "p2_lane2_rst_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "p2_lane3_rst_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "p3_lane0_rst_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "p3_lane1_rst_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "p3_lane2_rst_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "p3_lane3_rst_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "p4_lane0_rst_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "p4_lane1_rst_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "p4_lane2_rst_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "p4_lane3_rst_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "p5_lane0_rst_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "p5_lane1_rst_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "p5_lane2_rst_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "p5_lane3_rst_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "p6_lane0_rst_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "p6_lane1_rst_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "p6_lane2_rst_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "p6_lane3_rst_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "p7_lane0_rst_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "p7_lane1_rst_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "p7_lane2_rst_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "p7_lane3_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "naknek_csf_tb",
    "files": [
      "tb/csf_bench_pkg.sv",
      "tb/naknek_csf_tb.sv"
    ],
    "inc": [],
    "plusargs": [
      "+test=workload",
      "+test=resets",
      "+test=model +case=slots",
      "+test=slot_order",
      "+test=reset_ends",
      "+test=ring_core",
      "+test=short_multiframes",
      "+test=lo_frames",
      "+test=lane_faults",
      "+test=short_updates",
      "+test=slot_resync",
      "+test=client_psi"
    ],
    "data": [
      "tests/cases"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "model/",
  "macros": [
    "fakeregfile_128x64",
    "csf_port"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/naknek_csf/settings.tcl",
    "sdc": [
      "constraints/naknek_csf_func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_port_words_per_frame",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
