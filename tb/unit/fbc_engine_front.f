rtl/fbc_pkg.sv
rtl/fbc_rf64x64.sv
rtl/fbc_rf128x64.sv
rtl/fbc_clock_gate.sv
rtl/fbc_reset_sync.sv
rtl/fbc_lift_predict.sv
rtl/fbc_lift_update.sv
rtl/fbc_color_transform.sv
rtl/fbc_input_buffer.sv
rtl/fbc_wavelet_level1.sv
rtl/fbc_wavelet_level2.sv
rtl/fbc_coef_write.sv
rtl/fbc_quantizer.sv
rtl/fbc_rate_ctrl.sv
rtl/fbc_packer.sv
rtl/fbc_out_fifo.sv
rtl/fbc_coder.sv
rtl/fbc_engine.sv
macros/fakeregfile_64x64.v
macros/fakeregfile_128x64.v
macros/ICGx1_ASAP7_75t_L.v
macros/DFFASRHQNx1_ASAP7_75t_L.v
tb/unit/fbc_engine_front_tb.sv
