rtl/adc_capture.v
rtl/clock_buffer.v
rtl/clock_gate.v
rtl/clock_mux.v
rtl/cordic_phase.v
rtl/distance_calc.v
rtl/east_port.v
rtl/fft_engine.v
rtl/flyback.v
rtl/fsi_core.v
rtl/gas_lines.v
rtl/gas_normalizer.v
rtl/interp_coeff_rom.v
rtl/interpolator.v
rtl/mbist_ctrl.v
rtl/metal_revision.v
rtl/phase_grid.v
rtl/radome_fsi.v
rtl/record_writer.v
rtl/reg_file.v
rtl/reset_mux.v
rtl/reset_sync.v
rtl/sample_fifo.v
rtl/slot_reader.v
rtl/spectrum_peak.v
rtl/spi_slave.v
rtl/sram_sp_512x32.v
rtl/sram_tp_512x32.v
rtl/stream_delay.v
rtl/stream_path.v
rtl/sweep_ctrl.v
rtl/sync_2ff.v
rtl/sync_clear.v
rtl/three_point.v
rtl/twiddle_rom.v
