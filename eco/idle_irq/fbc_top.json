{
  "top": "fbc_top",
  "files": [
    "build/eco/idle_irq/src/rtl/fbc_pkg.sv",
    "build/eco/idle_irq/src/rtl/fbc_clock_gate.sv",
    "build/eco/idle_irq/src/rtl/fbc_rf64x64.sv",
    "build/eco/idle_irq/src/rtl/fbc_rf128x64.sv",
    "build/eco/idle_irq/src/rtl/fbc_input_buffer.sv",
    "build/eco/idle_irq/src/rtl/fbc_color_transform.sv",
    "build/eco/idle_irq/src/rtl/fbc_lift_predict.sv",
    "build/eco/idle_irq/src/rtl/fbc_lift_update.sv",
    "build/eco/idle_irq/src/rtl/fbc_wavelet_level1.sv",
    "build/eco/idle_irq/src/rtl/fbc_wavelet_level2.sv",
    "build/eco/idle_irq/src/rtl/fbc_coef_write.sv",
    "build/eco/idle_irq/src/rtl/fbc_quantizer.sv",
    "build/eco/idle_irq/src/rtl/fbc_rate_ctrl.sv",
    "build/eco/idle_irq/src/rtl/fbc_packer.sv",
    "build/eco/idle_irq/src/rtl/fbc_out_fifo.sv",
    "build/eco/idle_irq/src/rtl/fbc_coder.sv",
    "build/eco/idle_irq/src/rtl/fbc_engine.sv",
    "build/eco/idle_irq/src/rtl/fbc_sync.sv",
    "build/eco/idle_irq/src/rtl/fbc_reset_sync.sv",
    "build/eco/idle_irq/src/rtl/fbc_ram256x128.sv",
    "build/eco/idle_irq/src/rtl/fbc_dispatcher.sv",
    "build/eco/idle_irq/src/rtl/fbc_stage_writer.sv",
    "build/eco/idle_irq/src/rtl/fbc_axi_master.sv",
    "build/eco/idle_irq/src/rtl/fbc_config_copy.sv",
    "build/eco/idle_irq/src/rtl/fbc_status_cross.sv",
    "build/eco/idle_irq/src/rtl/fbc_ahb_regs.sv",
    "build/eco/idle_irq/src/rtl/fbc_top.sv"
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
      "build/eco/idle_irq/tb/fbc_top_tb.sv"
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
