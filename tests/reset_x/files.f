rtl/vd_pkg.sv
rtl/bugloss_vd.sv
rtl/vd_acs_array.sv
rtl/vd_acs_slice.sv
rtl/vd_acs_unit.sv
rtl/vd_aon.sv
rtl/vd_apb_regs.sv
rtl/vd_best.sv
rtl/vd_bm.sv
rtl/vd_clamp.sv
rtl/vd_clamp_east.sv
rtl/vd_clamp_hold.sv
rtl/vd_clamp_west.sv
rtl/vd_clk_gate.sv
rtl/vd_core.sv
rtl/vd_dec_bank.sv
rtl/vd_dec_mem.sv
rtl/vd_out_pack.sv
rtl/vd_pm_mem.sv
rtl/vd_power_ctrl.sv
rtl/vd_power_seq.sv
rtl/vd_reset_sync.sv
rtl/vd_sram_256x256.sv
rtl/vd_step_ctrl.sv
rtl/vd_sym_fifo.sv
rtl/vd_sync.sv
rtl/vd_test_mux.sv
rtl/vd_traceback.sv
tb/models/fakeram7_256x256.sv
tests/reset_x/reset_x_tb.sv
