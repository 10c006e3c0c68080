{
  "top": "tcf_lane",
  "files": [
    "rtl/tcf_pkg.sv",
    "rtl/tcf_sync.sv",
    "rtl/tcf_reset_sync.sv",
    "rtl/tcf_clock_gate.sv",
    "rtl/tcf_sram_256x64.sv",
    "rtl/tcf_sram_256x32.sv",
    "rtl/tcf_bist_strip.sv",
    "rtl/tcf_ring_write_fifo.sv",
    "rtl/tcf_ring_read_handshake.sv",
    "rtl/tcf_ring_crossing.sv",
    "rtl/tcf_ring_parser.sv",
    "rtl/tcf_ring_counter.sv",
    "rtl/tcf_lane_input.sv",
    "rtl/tcf_slot_store.sv",
    "rtl/tcf_slot_datapath.sv",
    "rtl/tcf_tail_sum.sv",
    "rtl/tcf_pulse_fit.sv",
    "rtl/tcf_record_queue.sv",
    "rtl/tcf_lane_ring_node.sv",
    "rtl/tcf_lane_bist.sv",
    "rtl/tcf_lane.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 5.55,
      "target_ns": 5.55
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
    "instance": "dut.u_lane0",
    "files": [
      "rtl/tcf_zero_suppress.sv",
      "rtl/tcf_staging_buffer.sv",
      "rtl/tcf_record_buffer.sv",
      "rtl/tcf_packer.sv",
      "rtl/tcf_readout_fifo.sv",
      "rtl/tcf_readout_port.sv",
      "rtl/tcf_mbist.sv",
      "rtl/tcf_ring_ends.sv",
      "rtl/tcf_top.sv",
      "tb/tcf_adc_driver.sv",
      "tb/tcf_ring_driver.sv",
      "tb/tcf_readout_checker.sv",
      "tb/tcf_tb.sv"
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
      "+test=bist +bist_fault=u_lane0,u_lane0.u_record_queue,u_lane0.g_slot2 +bist_fail_node=1 +bist_fail_flags=3f,20,04"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/tcf_model.py",
  "macros": [
    "RM_IHPSG13_1P_256x64_c2_bm_bist",
    "RM_IHPSG13_1P_256x32_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/tcf_lane/setup.tcl",
    "sdc": [
      "constraints/tcf_lane.sdc"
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
