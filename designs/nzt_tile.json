{
  "top": "nzt_tile",
  "files": [
    "rtl/nzt_pkg.sv",
    "rtl/nzt_clock_gate.sv",
    "rtl/nzt_booth_recoder.sv",
    "rtl/nzt_partial_products.sv",
    "rtl/nzt_compressor_4to2.sv",
    "rtl/nzt_compressor_tree.sv",
    "rtl/nzt_prefix_adder.sv",
    "rtl/nzt_round_clamp.sv",
    "rtl/nzt_evaluator.sv",
    "rtl/nzt_tile.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.88889,
      "target_ns": 0.88889
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": true
  },
  "bench": {
    "top": "nzt_tb",
    "files": [
      "rtl/nzt_grade_1125.sv",
      "rtl/nzt_revision.sv",
      "rtl/nzt_apb_port.sv",
      "rtl/nzt_popcount.sv",
      "rtl/nzt_reg_file.sv",
      "rtl/nzt_reset_sync.sv",
      "rtl/nzt_sync.sv",
      "rtl/nzt_apb_regs.sv",
      "rtl/nzt_arbiter.sv",
      "rtl/nzt_broadcast.sv",
      "rtl/nzt_fill_parser.sv",
      "rtl/nzt_gather.sv",
      "rtl/nzt_output_queue.sv",
      "rtl/nzt_sram_plane.sv",
      "rtl/nzt_plane_store.sv",
      "rtl/nzt_quad_hold.sv",
      "rtl/nzt_quad_input.sv",
      "rtl/nzt_sram_raw.sv",
      "rtl/nzt_raw_store.sv",
      "rtl/nzt_top.sv",
      "tb/nzt_tb_pkg.sv",
      "tb/nzt_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "instance": "dut.u_tile0",
    "plusargs": [
      "+test=workload",
      "+test=directed",
      "+test=fill_order",
      "+test=random +seed=1"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "model/nzt_model.py",
  "macros": [],
  "platform": "asap7",
  "flow": {
    "config": "flow/tile/config.mk",
    "sdc": [
      "constraints/nzt_tile_func.sdc"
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
