rtl/clock_buffer.v
rtl/clock_gate.v
rtl/clock_mux.v
rtl/distance_calc.v
rtl/east_port.v
rtl/fft_engine.v
rtl/flyback.v
rtl/fsi_core.v
rtl/gas_lines.v
rtl/mbist_ctrl.v
rtl/radome_fsi.v
rtl/reg_file.v
rtl/reset_mux.v
rtl/reset_sync.v
rtl/spectrum_peak.v
rtl/spi_slave.v
rtl/sram_sp_512x32.v
rtl/sram_tp_512x32.v
rtl/sync_2ff.v
rtl/three_point.v
rtl/twiddle_rom.v
