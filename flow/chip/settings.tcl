set chip_top radome_fsi
set chip_dir $::env(CHIP_DIR)

set partition_inst u_core
set partition_master fsi_core

# kit views of the pad ring
set io_site sg13g2_ioSite
set io_corner_site sg13g2_cornerSite
set io_corner sg13g2_Corner
set io_fillers {sg13g2_Filler10000 sg13g2_Filler4000 sg13g2_Filler2000 sg13g2_Filler1000 sg13g2_Filler400 sg13g2_Filler200}
set bondpad_master bondpad_70x70
set port_pin_layer Metal5
set port_pin_reach 3.0

# ring depth from the die edge: seal ring margin, bond pad, pad cell
set seal_margin 70.0
set bondpad_size 70.0
set pad_depth 180.0
set pad_width 80.0
set ring_offset [expr {$seal_margin + $bondpad_size}]
set ring_inner [expr {$ring_offset + $pad_depth}]

# partition size from its abstract
set lef_file [open $::env(PARTITION_LEF)]
set lef_text [read $lef_file]
close $lef_file
if {![regexp {SIZE\s+([0-9.]+)\s+BY\s+([0-9.]+)} $lef_text -> partition_width partition_height]} {
    error "no SIZE in $::env(PARTITION_LEF)"
}
unset lef_text

# channels between the pads and the partition; the origin stays on the top's tracks
# (0.48 um in x, 0.42 um in y)
set channel_x 100.0
set channel_south 100.84
set channel_north 101.12
set partition_x [expr {$ring_inner + $channel_x}]
set partition_y [expr {$ring_inner + $channel_south}]
set die_width [expr {$partition_width + 2 * ($ring_inner + $channel_x)}]
set die_height [expr {$partition_height + 2 * $ring_inner + $channel_south + $channel_north}]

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
set feed_finger_width 20.0
# the feed vias' TopMetal2 stands about 0.9 um out of a finger, and the space rule is 2 um
set feed_finger_gap 6.0

# antenna protection of the nets that cross the partition's edge
set antenna_cell sg13g2_antennanp

# static drop at the chip level; the partition's share is its own
set supply_voltage 1.08
# the partition's power at the workload from its sign-off run, in W
set partition_power 0.0275

# timing of the pad paths, functional mode
set chip_sdc sdc/radome_fsi_func.sdc
