{
  "top": "radome_fsi",
  "files": [
    "build/eco_src/rtl/adc_capture.v",
    "build/eco_src/rtl/clock_buffer.v",
    "build/eco_src/rtl/clock_gate.v",
    "build/eco_src/rtl/clock_mux.v",
    "build/eco_src/rtl/cordic_phase.v",
    "build/eco_src/rtl/distance_calc.v",
    "build/eco_src/rtl/east_port.v",
    "build/eco_src/rtl/fft_engine.v",
    "build/eco_src/rtl/flyback.v",
    "build/eco_src/rtl/fsi_core.v",
    "build/eco_src/rtl/gas_lines.v",
    "build/eco_src/rtl/gas_normalizer.v",
    "build/eco_src/rtl/interp_coeff_rom.v",
    "build/eco_src/rtl/interpolator.v",
    "build/eco_src/rtl/mbist_ctrl.v",
    "build/eco_src/rtl/phase_grid.v",
    "build/eco_src/rtl/radome_fsi.v",
    "build/eco_src/rtl/record_writer.v",
    "build/eco_src/rtl/reg_file.v",
    "build/eco_src/rtl/reset_mux.v",
    "build/eco_src/rtl/reset_sync.v",
    "build/eco_src/rtl/sample_fifo.v",
    "build/eco_src/rtl/slot_reader.v",
    "build/eco_src/rtl/spectrum_peak.v",
    "build/eco_src/rtl/spi_slave.v",
    "build/eco_src/rtl/sram_sp_512x32.v",
    "build/eco_src/rtl/sram_tp_512x32.v",
    "build/eco_src/rtl/stream_delay.v",
    "build/eco_src/rtl/stream_path.v",
    "build/eco_src/rtl/sweep_ctrl.v",
    "build/eco_src/rtl/sync_2ff.v",
    "build/eco_src/rtl/three_point.v",
    "build/eco_src/rtl/twiddle_rom.v"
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
      "build/eco_src/tb/radome_fsi_tb.sv"
    ],
    "inc": [],
    "data": [
      "build/eco_src/tests/cases"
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
  "model": "build/eco_src/model/fsi_model.py",
  "macros": [
    "RM_IHPSG13_1P_512x32_c2_bm_bist",
    "RM_IHPSG13_2P_512x32_c2_bm_bist",
    "fsi_core",
    "sg13g2_IOPadIn",
    "sg13g2_IOPadOut16mA",
    "sg13g2_IOPadOut30mA",
    "sg13g2_IOPadVdd",
    "sg13g2_IOPadVss",
    "sg13g2_IOPadIOVdd",
    "sg13g2_IOPadIOVss"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/settings.tcl",
    "sdc": [
      "sdc/radome_fsi_func.sdc"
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
