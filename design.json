{
  "top": "teasel_cwe",
  "files": [
    "rtl/cwe_sync.sv",
    "rtl/cwe_reset_sync.sv",
    "rtl/cwe_clock_gate.sv",
    "rtl/cwe_sram_64x256.sv",
    "rtl/cwe_sram_256x64.sv",
    "rtl/cwe_rf_64x64.sv",
    "rtl/cwe_regs.sv",
    "rtl/cwe_cdc.sv",
    "rtl/cwe_line_table.sv",
    "rtl/cwe_ingress.sv",
    "rtl/cwe_entry_ctrl.sv",
    "rtl/cwe_read_issue.sv",
    "rtl/cwe_compare.sv",
    "rtl/cwe_write_issue.sv",
    "rtl/cwe_response.sv",
    "rtl/teasel_cwe.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.941,
      "target_ns": 0.941
    },
    {
      "port": "hclk",
      "period_ns": 2.5,
      "target_ns": 2.5
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "hreset_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "teasel_cwe_tb",
    "files": [
      "tb/cwe_ref_model.sv",
      "tb/cwe_subordinate_memory.sv",
      "tb/teasel_cwe_tb.sv"
    ],
    "inc": [],
    "data": [],
    "timescale": "1ns/1ps",
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=workload_at_bound",
      "+test=latency",
      "+test=same_line,release_order,release_backlog,b_backpressure",
      "+test=set_conflict",
      "+test=throttle +seed=1",
      "+test=entries_full",
      "+test=enable_between_beats,attribute_arrival",
      "+test=core_reset",
      "+test=fabric_reset,snapshot_after_fabric_reset,attributes_after_fabric_reset",
      "+test=reset_minimum",
      "+test=registers,control_reload"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "tb/cwe_ref_model.sv",
  "macros": [
    "fakeram7_64x256",
    "fakeram_256x64",
    "fakeregfile_64x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/settings.tcl",
    "sdc": [
      "constraints/teasel_cwe_func.sdc",
      "constraints/teasel_cwe_shift.sdc"
    ]
  },
  "goal": {
    "figure": "bench_cycles_per_op",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}