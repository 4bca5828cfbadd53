rtl/clock_buffer.v
rtl/clock_gate.v
rtl/clock_mux.v
rtl/east_port.v
rtl/fsi_core.v
rtl/mbist_ctrl.v
rtl/radome_fsi.v
rtl/reset_mux.v
rtl/reset_sync.v
rtl/sram_sp_512x32.v
rtl/sram_tp_512x32.v
rtl/sync_2ff.v
