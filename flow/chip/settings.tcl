set chip_top radome_fsi
set chip_dir build/radome_fsi

# partition views: the routed hand-off once it exists, else an early abstract
set partition_inst u_core
set partition_master fsi_core
set partition_dir build/fsi_core
set partition_sdc sdc/fsi_core_func.sdc
set partition_early_db [file join $partition_dir 8_place_detail.odb]
set early_dir [file join $chip_dir early]

# kit views of the pad ring
set io_site sg13g2_ioSite
set io_corner_site sg13g2_cornerSite
set io_corner sg13g2_Corner
set io_fillers {sg13g2_Filler10000 sg13g2_Filler4000 sg13g2_Filler2000 sg13g2_Filler1000 sg13g2_Filler400 sg13g2_Filler200}
set bondpad_master bondpad_70x70

# ring depth from the die edge: seal ring margin, bond pad, pad cell
set seal_margin 70.0
set bondpad_size 70.0
set pad_depth 180.0
set pad_width 80.0
set ring_offset [expr {$seal_margin + $bondpad_size}]
set ring_inner [expr {$ring_offset + $pad_depth}]

# die: the partition, a 100 um channel on each side, and the ring
set partition_width 1500.0
set partition_height 1958.04
set die_width 2340.0
set die_height 2800.0
# origin on the partition's own track grid (0.48 um in x, 0.42 um in y)
set partition_x 420.0
set partition_y 420.84

# rows for the top's own cells start inside the core ring
set core_inset 65.0
set site_name CoreSite
set row_height 3.78

# pads face the lead of the bond plan: 20 leads a side, numbered per side in pad order
set leads_per_side 20
# side, first lead used, pads in pad order
set pad_plan {
    west 1 {
        u_pad_iovss_west u_pad_adc_data_11 u_pad_adc_data_10 u_pad_adc_data_9 u_pad_adc_data_8
        u_pad_adc_data_7 u_pad_adc_data_6 u_pad_vss_west u_pad_adc_clk u_pad_vdd_west
        u_pad_adc_data_5 u_pad_adc_data_4 u_pad_adc_data_3 u_pad_adc_data_2 u_pad_adc_data_1
        u_pad_adc_data_0 u_pad_adc_frame u_pad_sweep_start u_pad_iovdd_west
    }
    south 7 {
        u_pad_iovss_south u_pad_vss_south u_pad_clk_core u_pad_vdd_south u_pad_rst_n
        u_pad_test_mode u_pad_scan_en u_pad_iovdd_south
    }
    east 1 {
        u_pad_iovss_east u_pad_east_data_0 u_pad_east_data_1 u_pad_east_data_2 u_pad_east_data_3
        u_pad_east_data_4 u_pad_east_data_5 u_pad_east_data_6 u_pad_vss_east u_pad_east_clk
        u_pad_vdd_east u_pad_east_data_7 u_pad_east_data_8 u_pad_east_data_9 u_pad_east_data_10
        u_pad_east_data_11 u_pad_east_data_12 u_pad_east_data_13 u_pad_east_valid u_pad_iovdd_east
    }
    north 5 {
        u_pad_iovss_north u_pad_spi_sclk u_pad_spi_cs_n u_pad_spi_mosi u_pad_spi_miso
        u_pad_vss_north u_pad_vdd_north u_pad_irq u_pad_bist_done u_pad_bist_fail
        u_pad_iovdd_north
    }
}

# routing
set min_routing_layer Metal2
set max_routing_layer Metal5

# power grid: ring inside the pads, TopMetal2 straps across the partition
set ring_layers {TopMetal2 TopMetal1}
set ring_width 25.0
set ring_spacing 5.0
set ring_core_offset 5.0
set strap_layer TopMetal2
set strap_width 20.0
set strap_pitch 60.0
set strap_offset 20.0
set rail_width 0.44
set partition_supply_layer TopMetal1
set feed_via TopVia2EWNS
set feed_via_size 1.9
set feed_via_pitch 1.96
set feed_clearance 5.0
set feed_edge_margin 10.0

# antenna protection of the nets that cross the partition's edge
set antenna_cell sg13g2_antennanp

# static drop at the chip level; the partition's share is its own
set supply_voltage 1.08
# twice the partition's placed estimate of 74.5 mW, until its workload power is known
set partition_power 0.15

# timing of the pad paths, functional mode
set chip_sdc sdc/radome_fsi_func.sdc
