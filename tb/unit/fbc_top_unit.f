rtl/fbc_pkg.sv
macros/ICGx1_ASAP7_75t_L.v
macros/fakeram_256x128.v
rtl/fbc_sync.sv
rtl/fbc_reset_sync.sv
macros/DFFASRHQNx1_ASAP7_75t_L.v
rtl/fbc_clock_gate.sv
rtl/fbc_ram256x128.sv
rtl/fbc_config_copy.sv
rtl/fbc_dispatcher.sv
rtl/fbc_stage_writer.sv
rtl/fbc_axi_master.sv
rtl/fbc_status_cross.sv
rtl/fbc_ahb_regs.sv
rtl/fbc_top.sv
tb/unit/fbc_top_unit_tb.sv
