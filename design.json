{
  "top": "jelep_fpu",
  "files": [
    "rtl/jelep_pkg.sv",
    "rtl/jelep_clock_gate.sv",
    "rtl/jelep_reset_sync.sv",
    "rtl/jelep_rf_macro.sv",
    "rtl/jelep_fma_operand.sv",
    "rtl/jelep_fma_booth.sv",
    "rtl/jelep_fma_tree.sv",
    "rtl/jelep_fma_adder.sv",
    "rtl/jelep_fma_lzc.sv",
    "rtl/jelep_fma_increment.sv",
    "rtl/jelep_fma_round.sv",
    "rtl/jelep_fma.sv",
    "rtl/jelep_div.sv",
    "rtl/jelep_op_queue.sv",
    "rtl/jelep_int_slot.sv",
    "rtl/jelep_turn.sv",
    "rtl/jelep_select.sv",
    "rtl/jelep_bank_arbiter.sv",
    "rtl/jelep_wb_queue.sv",
    "rtl/jelep_writeback.sv",
    "rtl/jelep_regfile.sv",
    "rtl/jelep_operand.sv",
    "rtl/jelep_load_list.sv",
    "rtl/jelep_store_fifo.sv",
    "rtl/jelep_idiv_result.sv",
    "rtl/jelep_regs.sv",
    "rtl/jelep_fpu.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 1.111,
      "target_ns": 1.111
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "axi_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "jelep_fpu_tb",
    "files": [
      "tb/jelep_fpu_tb_pkg.sv",
      "tb/jelep_fpu_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=fma64",
      "+test=fma32",
      "+test=divsqrt",
      "+test=idiv",
      "+test=mix",
      "+test=workload",
      "+test=depchain",
      "+test=regs",
      "+test=reset_core",
      "+test=reset_bus",
      "+test=fairness",
      "+test=wbdepth"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/jelep_model.py",
  "macros": [
    "fakeregfile_64x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "constraints/func/jelep_fpu.sdc"
    ]
  },
  "goal": {
    "figure": "bench_independent_fma_per_1000_cycles",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
