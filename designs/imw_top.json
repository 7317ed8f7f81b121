{
  "top": "imw_top",
  "files": [
    "rtl/common/*.sv",
    "rtl/slice/*.sv",
    "rtl/top/*.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk_core",
      "period_ns": 8.695,
      "target_ns": 8.695
    },
    {
      "port": "clk_rx0",
      "period_ns": 16.0,
      "target_ns": 16.0
    },
    {
      "port": "clk_rx1",
      "period_ns": 16.0,
      "target_ns": 16.0
    },
    {
      "port": "clk_rx2",
      "period_ns": 16.0,
      "target_ns": 16.0
    },
    {
      "port": "clk_rx3",
      "period_ns": 16.0,
      "target_ns": 16.0
    },
    {
      "port": "clk_fab",
      "period_ns": 10.0,
      "target_ns": 10.0
    },
    {
      "port": "tck",
      "period_ns": 100.0,
      "target_ns": 100.0
    }
  ],
  "reset": {
    "port": "rst_core_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "rst_rx0_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "rst_rx1_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "rst_rx2_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "rst_rx3_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "rst_fab_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "trst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "imw_tb",
    "files": [
      "model/imw_model_pkg.sv",
      "tb/imw_fault_pkg.sv",
      "tb/imw_tb_pins.sv",
      "tb/imw_tb_pkg.sv",
      "tb/imw_tb_tests_pkg.sv",
      "tb/imw_tb.sv"
    ],
    "inc": [],
    "plusargs": [
      "+test=workload",
      "+test=spacing",
      "+test=credit,credit_realign",
      "+test=swap",
      "+test=frame,realign_twice",
      "+test=bist +fault_instance=u_slice2:u_bank1 +fault_bit=37",
      "+test=config_starve",
      "+test=reset_core,march_core_reset",
      "+test=reset_port",
      "+test=reset_fab",
      "+test=admission,cut_cells",
      "+test=calendar_invalid"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "model/imw_model_pkg.sv",
  "macros": [
    "imw_slice",
    "RM_IHPSG13_1P_512x64_c2_bm_bist",
    "RM_IHPSG13_2P_256x16_c2_bm_bist",
    "RM_IHPSG13_1P_256x16_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/top_settings.tcl",
    "sdc": [
      "constraints/imw_top_func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_fabric_cycles_per_copy",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
