{
  "top": "rustaq_rc",
  "files": [
    "rtl/rc_pkg.sv",
    "rtl/rc_clock_gate.sv",
    "rtl/rc_column_transform.sv",
    "rtl/rc_config_receiver.sv",
    "rtl/rc_config_sender.sv",
    "rtl/rc_feedback_queue.sv",
    "rtl/rc_fullness.sv",
    "rtl/rc_gates.sv",
    "rtl/rc_hadamard4.sv",
    "rtl/rc_hasher.sv",
    "rtl/rc_input.sv",
    "rtl/rc_level_lane.sv",
    "rtl/rc_levels.sv",
    "rtl/rc_mode.sv",
    "rtl/rc_output.sv",
    "rtl/rc_palette.sv",
    "rtl/rc_rate.sv",
    "rtl/rc_regfile_64x64.sv",
    "rtl/rc_reset.sv",
    "rtl/rc_result_queue.sv",
    "rtl/rc_ring.sv",
    "rtl/rc_ring_node.sv",
    "rtl/rc_ring_registers.sv",
    "rtl/rc_sram_256x64.sv",
    "rtl/rc_stats_bank.sv",
    "rtl/rc_stats_banks.sv",
    "rtl/rc_status_sender.sv",
    "rtl/rc_sync.sv",
    "rtl/rc_transform.sv",
    "rtl/rustaq_rc.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.952,
      "target_ns": 0.952
    },
    {
      "port": "ring_clk",
      "period_ns": 8.0,
      "target_ns": 8.0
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
    "top": "rustaq_rc_tb",
    "files": [
      "tb/rustaq_rc_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=idle_wake",
      "+test=reset_main",
      "+test=reset_ring",
      "+test=slice_switch",
      "+test=backpressure",
      "+test=palette",
      "+test=feedback_burst",
      "+test=ring_regs",
      "+test=rows_1080p",
      "+test=rows_4k",
      "+test=row_end"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "model/rustaq_rc.py",
  "macros": [
    "fakeram_256x64",
    "fakeregfile_64x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "constraints/func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_cycles_per_block",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
