{
  "top": "fsi_core",
  "files": [
    "rtl/adc_capture.v",
    "rtl/clock_buffer.v",
    "rtl/clock_gate.v",
    "rtl/clock_mux.v",
    "rtl/cordic_phase.v",
    "rtl/distance_calc.v",
    "rtl/east_port.v",
    "rtl/fft_engine.v",
    "rtl/flyback.v",
    "rtl/fsi_core.v",
    "rtl/gas_lines.v",
    "rtl/gas_normalizer.v",
    "rtl/interp_coeff_rom.v",
    "rtl/interpolator.v",
    "rtl/mbist_ctrl.v",
    "rtl/metal_revision.v",
    "rtl/phase_grid.v",
    "rtl/record_writer.v",
    "rtl/reg_file.v",
    "rtl/reset_mux.v",
    "rtl/reset_sync.v",
    "rtl/sample_fifo.v",
    "rtl/slot_reader.v",
    "rtl/spectrum_peak.v",
    "rtl/spi_slave.v",
    "rtl/sram_sp_512x32.v",
    "rtl/sram_tp_512x32.v",
    "rtl/stream_delay.v",
    "rtl/stream_path.v",
    "rtl/sweep_ctrl.v",
    "rtl/sync_2ff.v",
    "rtl/sync_clear.v",
    "rtl/three_point.v",
    "rtl/twiddle_rom.v"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk_core",
      "period_ns": 8.68,
      "target_ns": 8.68
    },
    {
      "port": "adc_clk",
      "period_ns": 17.36,
      "target_ns": 17.36
    },
    {
      "port": "spi_sclk",
      "period_ns": 50.0,
      "target_ns": 50.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "bench": {
    "top": "radome_fsi_tb",
    "files": [
      "rtl/radome_fsi.v",
      "tb/radome_fsi_tb.sv"
    ],
    "instance": "dut.u_core",
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=bist",
      "+test=bist_fault +fault=u_rec2:37:5:1",
      "+test=bist_fault +fault=u_wb0:77:12:1:B",
      "+test=bist_fault +fault=u_wb1:300:20:0",
      "+test=bist_fault +fault=u_spec0:200:30:1,u_wb0:411:7:0:A",
      "+test=ppm_fast",
      "+test=ppm_slow",
      "+test=resets",
      "+test=spectrum",
      "+test=events",
      "+test=spi"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "model/fsi_model.py",
  "macros": [
    "RM_IHPSG13_1P_512x32_c2_bm_bist",
    "RM_IHPSG13_2P_512x32_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/settings.tcl",
    "sdc": [
      "sdc/fsi_core_func.sdc"
    ]
  },
  "goal": {
    "figure": "period_ns",
    "claimed": 8.68
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
