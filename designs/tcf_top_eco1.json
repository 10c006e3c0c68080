{
  "top": "tcf_top",
  "files": [
    "build/eco1/src/rtl/tcf_pkg.sv",
    "build/eco1/src/rtl/tcf_sync.sv",
    "build/eco1/src/rtl/tcf_reset_sync.sv",
    "build/eco1/src/rtl/tcf_clock_gate.sv",
    "build/eco1/src/rtl/tcf_sram_256x64.sv",
    "build/eco1/src/rtl/tcf_sram_256x32.sv",
    "build/eco1/src/rtl/tcf_bist_strip.sv",
    "build/eco1/src/rtl/tcf_ring_write_fifo.sv",
    "build/eco1/src/rtl/tcf_ring_read_handshake.sv",
    "build/eco1/src/rtl/tcf_ring_crossing.sv",
    "build/eco1/src/rtl/tcf_ring_parser.sv",
    "build/eco1/src/rtl/tcf_ring_counter.sv",
    "build/eco1/src/rtl/tcf_lane_input.sv",
    "build/eco1/src/rtl/tcf_slot_store.sv",
    "build/eco1/src/rtl/tcf_slot_datapath.sv",
    "build/eco1/src/rtl/tcf_tail_sum.sv",
    "build/eco1/src/rtl/tcf_pulse_fit.sv",
    "build/eco1/src/rtl/tcf_record_queue.sv",
    "build/eco1/src/rtl/tcf_lane_ring_node.sv",
    "build/eco1/src/rtl/tcf_lane_bist.sv",
    "build/eco1/src/rtl/tcf_lane.sv",
    "build/eco1/src/rtl/tcf_zero_suppress.sv",
    "build/eco1/src/rtl/tcf_staging_buffer.sv",
    "build/eco1/src/rtl/tcf_record_buffer.sv",
    "build/eco1/src/rtl/tcf_packer.sv",
    "build/eco1/src/rtl/tcf_readout_fifo.sv",
    "build/eco1/src/rtl/tcf_readout_port.sv",
    "build/eco1/src/rtl/tcf_mbist.sv",
    "build/eco1/src/rtl/tcf_ring_ends.sv",
    "build/eco1/src/rtl/tcf_top.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 6.25,
      "target_ns": 6.25
    },
    {
      "port": "ring_clk",
      "period_ns": 40.0,
      "target_ns": 40.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "ring_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "tcf_tb",
    "files": [
      "build/eco1/src/tb/tcf_adc_driver.sv",
      "build/eco1/src/tb/tcf_ring_driver.sv",
      "build/eco1/src/tb/tcf_readout_checker.sv",
      "build/eco1/src/tb/tcf_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "plusargs": [
      "+test=workload",
      "+test=core_reset",
      "+test=ring_reset",
      "+test=admission",
      "+test=calibration",
      "+test=bist",
      "+test=template_reset",
      "+test=records",
      "+test=collisions",
      "+test=noise",
      "+test=record_overflow",
      "+test=bist +bist_fault=u_lane,u_lane1.g_slot3,u_readout_fifo.g_macro1 +bist_fail_nodes=1e,04,01 +bist_fail_flags=3f,08,02"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "build/eco1/src/model/tcf_model.py",
  "macros": [
    "RM_IHPSG13_1P_256x64_c2_bm_bist",
    "RM_IHPSG13_1P_256x32_c2_bm_bist",
    "tcf_lane"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/tcf_top/setup.tcl",
    "sdc": [
      "constraints/tcf_top.sdc"
    ]
  },
  "goal": {
    "figure": "bench_samples_per_cycle",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
