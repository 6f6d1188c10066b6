{
  "top": "fbc_top",
  "files": [
    "rtl/fbc_pkg.sv",
    "rtl/fbc_clock_gate.sv",
    "rtl/fbc_rf64x64.sv",
    "rtl/fbc_rf128x64.sv",
    "rtl/fbc_input_buffer.sv",
    "rtl/fbc_color_transform.sv",
    "rtl/fbc_lift_predict.sv",
    "rtl/fbc_lift_update.sv",
    "rtl/fbc_wavelet_level1.sv",
    "rtl/fbc_wavelet_level2.sv",
    "rtl/fbc_coef_write.sv",
    "rtl/fbc_quantizer.sv",
    "rtl/fbc_rate_ctrl.sv",
    "rtl/fbc_packer.sv",
    "rtl/fbc_out_fifo.sv",
    "rtl/fbc_coder.sv",
    "rtl/fbc_engine.sv",
    "rtl/fbc_sync.sv",
    "rtl/fbc_reset_sync.sv",
    "rtl/fbc_ram256x128.sv",
    "rtl/fbc_dispatcher.sv",
    "rtl/fbc_stage_writer.sv",
    "rtl/fbc_axi_master.sv",
    "rtl/fbc_config_copy.sv",
    "rtl/fbc_status_cross.sv",
    "rtl/fbc_ahb_regs.sv",
    "rtl/fbc_top.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 1.0,
      "target_ns": 1.0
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
      "port": "hresetn",
      "active": "low",
      "sync": true
    }
  ],
  "bench": {
    "top": "fbc_top_tb",
    "files": [
      "tb/fbc_tb_pkg.sv",
      "tb/fbc_axi_slave.sv",
      "tb/fbc_ahb_master.sv",
      "tb/fbc_top_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=backpressure +seed=1",
      "+test=coder_wait",
      "+test=main_reset",
      "+test=fabric_reset",
      "+test=config",
      "+test=bus_errors",
      "+test=content",
      "+test=engine_order",
      "+test=block_count",
      "+test=idle_irq"
    ]
  },
  "spec": "doc/spec.rst",
  "model": "model/fbc_model/encoder.py",
  "macros": [
    "fakeram_256x128",
    "fakeregfile_64x64",
    "fakeregfile_128x64",
    "fbc_engine"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/fbc_top.cfg.tcl",
    "sdc": [
      "constraints/fbc_top.sdc"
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
