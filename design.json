{
  "top": "ucix",
  "files": [
    "rtl/ucix_tables.sv",
    "rtl/ucix_admit.sv",
    "rtl/ucix_back.sv",
    "rtl/ucix_bfly.sv",
    "rtl/ucix_buffers.sv",
    "rtl/ucix_clock_gate.sv",
    "rtl/ucix_cmul.sv",
    "rtl/ucix_dft.sv",
    "rtl/ucix_dft_ctrl.sv",
    "rtl/ucix_dft_lane.sv",
    "rtl/ucix_dmap.sv",
    "rtl/ucix_dmap_slot.sv",
    "rtl/ucix_eq.sv",
    "rtl/ucix_est.sv",
    "rtl/ucix_front.sv",
    "rtl/ucix_input.sv",
    "rtl/ucix_job_table.sv",
    "rtl/ucix_out.sv",
    "rtl/ucix_reset_sync.sv",
    "rtl/ucix_ring_node.sv",
    "rtl/ucix_sram.sv",
    "rtl/ucix_sync2.sv",
    "rtl/ucix_twiddle.sv",
    "rtl/ucix_uci.sv",
    "rtl/ucix_uci_stage.sv",
    "rtl/ucix.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.889,
      "target_ns": 0.889
    },
    {
      "port": "ring_clk",
      "period_ns": 5.0,
      "target_ns": 5.0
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
    "top": "ucix_tb",
    "files": [
      "tb/models/ucix_sram_probe.sv",
      "tb/models/fakeram7_2048x39.sv",
      "tb/ucix_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=sizes",
      "+test=modulations",
      "+test=bound3240",
      "+test=workload",
      "+test=back_to_back",
      "+test=admission",
      "+test=core_reset",
      "+test=ring_reset",
      "+test=banks",
      "+test=uci",
      "+test=rounding"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/ucix_model.py",
  "macros": [
    "fakeram7_2048x39"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/settings.mk",
    "sdc": [
      "constraints/flow.sdc",
      "constraints/block.sdc"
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