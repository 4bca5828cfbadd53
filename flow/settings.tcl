set design_top $::env(DESIGN_TOP)
set build_dir $::env(BUILD_DIR)
set func_sdc $::env(FUNC_SDC)

# clock gates come only from the wrappers, and the flop without a scan twin stays out
set dont_use_cells {sg13g2_sighold sg13g2_lgcp_1 sg13g2_slgcp_1 sg13g2_dfrbp_2}

# floorplan
set site_name CoreSite
set site_width 0.48
set row_height 3.78
set core_width 1500.0
# 518 rows of 3.78 um give 1958.04 um, the nearest row count to 1960 um
set core_rows 518
set core_height [expr {$core_rows * $row_height}]
set utilization_target 52.0

set sram_single RM_IHPSG13_1P_512x32_c2_bm_bist
set sram_dual RM_IHPSG13_2P_512x32_c2_bm_bist

# macro places: name, planned x and y of the lower left corner, orientation,
# and halos west, south, east, north (um); the pin edge of R0 is the south edge
set macro_plan {
    u_rec3  280.0   300.0   MX  10 20 10 10
    u_rec2  280.0   571.34  R0  10 10 10 20
    u_rec1  280.0   802.68  MX  10 20 10 10
    u_rec0  280.0  1074.02  R0  10 10 10 20
    u_wb1   756.6   300.0   MX  10 20 10 10
    u_wb0   756.6   799.77  R0  10 10 10 20
    u_spec0 600.0   north   R0  20 10 20 0
    u_spec1 1056.64 north   R0  20 10 20 0
}

# pin channels between face-to-face macros: lower and upper macro
set pin_channels {
    {u_rec3 u_rec2}
    {u_rec1 u_rec0}
    {u_wb1 u_wb0}
}
# share of a pin channel that placement may fill
set channel_max_density 60

# routing
set min_routing_layer Metal2
set max_routing_layer Metal5
# the memories' own obstructions cover Metal1 to Metal3 but leave gaps on Metal4
set macro_obstruction_layers {Metal4}
set macro_obstruction_clearance 0.5

# pins: side, first and last coordinate along the edge (um), ports
set pin_plan {
    left   400 1500 {adc_clk adc_data[*] adc_frame sweep_start}
    right   60  700 {east_data[*] east_valid east_clk}
    top    260  580 {spi_sclk spi_cs_n spi_mosi spi_miso irq bist_done bist_fail}
    bottom 620  880 {clk_core rst_n test_mode scan_en}
}
set pin_layer_horizontal Metal3
set pin_layer_vertical Metal4

# power grid
set rail_width 0.44
set core_strap_layer TopMetal1
set core_strap_width 2.2
# a pitch of 75.6 um left a 21% drop in the densest logic, 37.8 um about 5%
set core_strap_pitch 37.8
set core_strap_offset 13.6
set sram_strap_layer Metal5
set sram_strap_width 2.0
set sram_strap_pitch 20.0
set sram_supply_pins {VDD! VDDARRAY!}
set sram_ground_pins {VSS!}
set supply_voltage 1.08
set typical_supply_voltage 1.2
set ir_drop_limit_pct 1.5
# distance between the drop analysis' sources along each TopMetal1 pin (um)
set ir_source_pitch 5.0

# placement
set place_density 0.62
set place_seed 1

# scan
set scan_twins {
    sg13g2_dfrbp_1   sg13g2_sdfrbp_1
    sg13g2_dfrbp_2   sg13g2_sdfrbp_2
    sg13g2_dfrbpq_1  sg13g2_sdfrbpq_1
    sg13g2_dfrbpq_2  sg13g2_sdfrbpq_2
}
set scan_cells {sg13g2_sdfrbp_1 sg13g2_sdfrbp_2 sg13g2_sdfrbpq_1 sg13g2_sdfrbpq_2 sg13g2_sdfbbp_1}
set scan_enable_port scan_en
set scan_chain_count 8
set scan_in_ports {adc_data[0] adc_data[1] adc_data[2] adc_data[3] adc_data[4] adc_data[5] adc_data[6] adc_data[7]}
set scan_out_ports {east_data[0] east_data[1] east_data[2] east_data[3] east_data[4] east_data[5] east_data[6] east_data[7]}
set scan_length_tolerance 0.05
# first stages of synchronizers, by instance name
set synchronizer_first_stages {*u_stage1*}
# columns of the stitch order, so that each chain runs west to east in short hops
set scan_column_width 40.0

# repair
set max_utilization 75
set setup_margin 0.0
set hold_margin 0.1

# clock tree
# the shift mode joins the test-mode branches behind the clock muxes to the core tree
set cts_modes {func shift}
# the kit's fanout limit of 8 holds on clock nets too
set cts_cluster_size 8
set cts_max_skew 0.15
set sram_clock_pins {A_CLK A_BIST_CLK B_CLK B_BIST_CLK}
# macro clock pins hang on an earlier point of the register tree, by this much at the slow corner
set sram_clock_advance 0.8
set sram_clock_buffer sg13g2_buf_16
# the chain from the tree to a macro has a buffer every segment (um), and one
# at each end unless the tap is near; the stage delay is for ranking only
set sram_clock_segment 700
set sram_clock_near 100
set sram_clock_stage_delay 0.17
set sram_clock_trials 16
# hold slack that the chosen chain must leave into the macros at both corners
# on estimated parasitics, which read about 0.03 ns better than extracted ones
set sram_clock_hold_margin 0.15

# repair after the tree
set repair_modes {func bist shift}
set repair_corners {slow fast}
# Shift mode times the east_clk port as data against the scan clock at its
# pin, which the divider's path misses at the fast corner. A delay cell ahead
# of the port buffer covers it; in functional mode it only makes the
# forwarded clock later, within the east port's budget.
set east_clk_delay_cell sg13g2_dlygate4sd3_1
set input_buffer sg13g2_buf_2
# hold cells leave the pin channels by this much beyond the channel's end (um)
set channel_exit_clearance 5.0

# routing
# Metal2 and Metal3 carry the pin access and most local wires, so the global
# router leaves them the larger share of free tracks
set layer_adjustments {
    Metal2 0.65
    Metal3 0.5
    Metal4 0.15
    Metal5 0.15
}
set antenna_diode sg13g2_antennanp
# capacitance of each corner's parasitics against the extraction rules
set rc_spread {slow 1.12 typ 1.0 fast 0.88}
set antenna_ratio_margin 10

# fill and views
set filler_cells {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
set view_corners {slow typ fast}

