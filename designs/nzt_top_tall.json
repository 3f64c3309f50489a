{
  "top": "nzt_top",
  "files": [
    "rtl/nzt_pkg.sv",
    "rtl/nzt_grade_1125.sv",
    "rtl/nzt_revision.sv",
    "rtl/nzt_apb_port.sv",
    "rtl/nzt_popcount.sv",
    "rtl/nzt_reg_file.sv",
    "rtl/nzt_reset_sync.sv",
    "rtl/nzt_sync.sv",
    "rtl/nzt_apb_regs.sv",
    "rtl/nzt_arbiter.sv",
    "rtl/nzt_booth_recoder.sv",
    "rtl/nzt_clock_gate.sv",
    "rtl/nzt_broadcast.sv",
    "rtl/nzt_compressor_4to2.sv",
    "rtl/nzt_compressor_tree.sv",
    "rtl/nzt_partial_products.sv",
    "rtl/nzt_prefix_adder.sv",
    "rtl/nzt_round_clamp.sv",
    "rtl/nzt_evaluator.sv",
    "rtl/nzt_fill_parser.sv",
    "rtl/nzt_gather.sv",
    "rtl/nzt_output_queue.sv",
    "rtl/nzt_sram_plane.sv",
    "rtl/nzt_plane_store.sv",
    "rtl/nzt_quad_hold.sv",
    "rtl/nzt_quad_input.sv",
    "rtl/nzt_sram_raw.sv",
    "rtl/nzt_raw_store.sv",
    "rtl/nzt_tile.sv",
    "rtl/nzt_top.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.88889,
      "target_ns": 0.88889
    },
    {
      "port": "apb_pclk",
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
      "port": "apb_presetn",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "nzt_tb",
    "files": [
      "tb/nzt_tb_pkg.sv",
      "tb/nzt_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=directed",
      "+test=peak",
      "+test=workload",
      "+test=fill_order",
      "+test=bad_header",
      "+test=late_ready",
      "+test=reset_core +power_up=core_first",
      "+test=reset_apb +power_up=apb_first",
      "+test=reset_both",
      "+test=apb",
      "+test=random +seed=1",
      "+test=collide"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "model/nzt_model.py",
  "macros": [
    "fakeram_256x128",
    "fakeram7_256x256",
    "nzt_tile"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/top/config_tall.mk",
    "sdc": [
      "constraints/nzt_top_func.sdc"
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
