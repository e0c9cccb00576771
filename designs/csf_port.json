{
  "top": "csf_port",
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
    "rtl/csf_port.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 0.9771,
      "target_ns": 0.9771
    },
    {
      "port": "lane0_clk",
      "period_ns": 2.3464,
      "target_ns": 2.3464
    },
    {
      "port": "lane1_clk",
      "period_ns": 2.3464,
      "target_ns": 2.3464
    },
    {
      "port": "lane2_clk",
      "period_ns": 2.3464,
      "target_ns": 2.3464
    },
    {
      "port": "lane3_clk",
      "period_ns": 2.3464,
      "target_ns": 2.3464
    },
    {
      "port": "ring_clk",
      "period_ns": 10.0,
      "target_ns": 10.0
    }
  ],
  "reset": {
    "port": "core_rst_n",
    "active": "low",
    "sync": true
  },
  "more_resets": [
    {
      "port": "ring_rst_n",
      "active": "low",
      "sync": true
    },
    {
      "port": "lane0_rst_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "lane1_rst_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "lane2_rst_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "lane3_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "naknek_csf_tb",
    "files": [
      "rtl/csf_clock_mux.sv",
      "rtl/csf_pipe.sv",
      "rtl/csf_sram_128x64.sv",
      "rtl/csf_engine_decide.sv",
      "rtl/csf_engine_phase.sv",
      "rtl/csf_engine.sv",
      "rtl/naknek_csf.sv",
      "tb/csf_bench_pkg.sv",
      "tb/naknek_csf_tb.sv"
    ],
    "inc": [],
    "instance": "dut.u_port0",
    "plusargs": [
      "+test=workload +port0_only +lead_frames=5 +shared_lane_clock",
      "+test=resets +shared_lane_clock"
    ],
    "data": [
      "tests/cases"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "model/",
  "macros": [],
  "platform": "asap7",
  "flow": {
    "config": "flow/csf_port/settings.tcl",
    "sdc": [
      "constraints/csf_port_func.sdc"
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
