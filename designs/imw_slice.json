{
  "top": "imw_slice",
  "files": [
    "rtl/common/imw_sram_1p_512x64.sv",
    "rtl/common/imw_sram_2p_256x16.sv",
    "rtl/common/imw_clock_gate.sv",
    "rtl/common/imw_sync.sv",
    "rtl/common/imw_clear_link.sv",
    "rtl/common/imw_reset_sync.sv",
    "rtl/common/imw_pulse_sync.sv",
    "rtl/common/imw_async_fifo.sv",
    "rtl/common/imw_march_engine.sv",
    "rtl/slice/imw_rx_assembler.sv",
    "rtl/slice/imw_cell_writer.sv",
    "rtl/slice/imw_free_list.sv",
    "rtl/slice/imw_class_queues.sv",
    "rtl/slice/imw_copy_reader.sv",
    "rtl/slice/imw_beat_chain.sv",
    "rtl/slice/imw_slice_bist.sv",
    "rtl/slice/imw_slice.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk_core",
      "period_ns": 8.695,
      "target_ns": 8.695
    },
    {
      "port": "clk_rx",
      "period_ns": 16.0,
      "target_ns": 16.0
    }
  ],
  "reset": {
    "port": "rst_core_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "rst_rx_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "imw_tb",
    "files": [
      "rtl/common/imw_sram_1p_256x16.sv",
      "rtl/top/*.sv",
      "model/imw_model_pkg.sv",
      "tb/imw_fault_pkg.sv",
      "tb/imw_tb_pins.sv",
      "tb/imw_tb_pkg.sv",
      "tb/imw_tb_tests_pkg.sv",
      "tb/imw_tb.sv"
    ],
    "inc": [],
    "instance": "dut.u_slice0",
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
    "RM_IHPSG13_1P_512x64_c2_bm_bist",
    "RM_IHPSG13_2P_256x16_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/slice_settings.tcl",
    "sdc": [
      "constraints/imw_slice_func.sdc"
    ]
  },
  "goal": {
    "figure": "area",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
