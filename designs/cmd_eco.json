{
  "top": "cmd_top",
  "files": [
    "rtl/cmd_cadence.sv",
    "rtl/cmd_cdc.sv",
    "rtl/cmd_clock_gate.sv",
    "rtl/cmd_diff.sv",
    "rtl/cmd_fit_acc.sv",
    "rtl/cmd_fit_ctrl.sv",
    "rtl/cmd_fit_fold.sv",
    "rtl/cmd_fit_lane.sv",
    "rtl/cmd_fit_predict.sv",
    "rtl/cmd_fit_row_sum.sv",
    "rtl/cmd_fit_solve.sv",
    "rtl/cmd_region_acc.sv",
    "rtl/cmd_regs.sv",
    "rtl/cmd_result.sv",
    "rtl/cmd_rf_128x64.sv",
    "rtl/cmd_sram_256x128.sv",
    "rtl/cmd_sram_256x64.sv",
    "rtl/cmd_sync.sv",
    "rtl/cmd_top.sv",
    "rtl/cmd_vec_in.sv",
    "rtl/cmd_vec_path.sv",
    "rtl/cmd_vec_read.sv",
    "rtl/cmd_vec_store.sv",
    "rtl/cmd_window.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.8417,
      "target_ns": 0.8417
    },
    {
      "port": "hclk",
      "period_ns": 2.0,
      "target_ns": 2.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": true
  },
  "more_resets": [
    {
      "port": "hresetn",
      "active": "low",
      "sync": true
    }
  ],
  "bench": {
    "top": "cmd_tb",
    "files": [
      "tb/cmd_tb_protocol.sv",
      "tb/cmd_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=smoke",
      "+test=workload",
      "+test=idle",
      "+test=stall",
      "+test=rst_clk",
      "+test=rst_h",
      "+test=rst_cdc",
      "+test=enable",
      "+test=cadence",
      "+test=fit",
      "+test=ahb",
      "+test=fit_holdoff"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "model/cmd_model.py",
  "macros": [
    "fakeram_256x128",
    "fakeram_256x64",
    "fakeregfile_128x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/settings/design.tcl",
    "sdc": [
      "constraints/cmd_func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_fit_ns",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
