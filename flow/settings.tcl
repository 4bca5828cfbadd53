set design_top $::env(DESIGN_TOP)
set build_dir $::env(BUILD_DIR)
set func_sdc $::env(FUNC_SDC)

# clock gates come only from the wrappers, and the flop without a scan twin stays out
set dont_use_cells {sg13g2_sighold sg13g2_lgcp_1 sg13g2_slgcp_1 sg13g2_dfrbp_2}

# floorplan
set site_name CoreSite
set site_width 0.48
set row_height 3.78
# 3,022 sites by 499 rows: 52% utilization of the placed area, 1.3 tall to 1 wide
set core_width 1450.56
set core_rows 499
set core_height [expr {$core_rows * $row_height}]
set utilization_target 52.0

set sram_single RM_IHPSG13_1P_512x32_c2_bm_bist
set sram_dual RM_IHPSG13_2P_512x32_c2_bm_bist
set single_width 416.64
set single_height 191.34
set dual_width 685.49
set dual_height 219.77

# columns, west to east: front end, record column, corridor, FFT column, east strip
set front_end_width 205.0
set record_west_gap 40.0
set corridor_width 60.0
set record_x [expr {$front_end_width + $record_west_gap}]
set fft_x [expr {$record_x + $single_width + $corridor_width}]

# rows above the south band, with the pin channels between face-to-face macros
set south_band 300.0
set pin_channel 80.0
set record_gap 40.0
set butterfly_channel 280.0
set rec3_y $south_band
set rec2_y [expr {$rec3_y + $single_height + $pin_channel}]
set rec1_y [expr {$rec2_y + $single_height + $record_gap}]
set rec0_y [expr {$rec1_y + $single_height + $pin_channel}]
set wb1_y $south_band
set wb0_y [expr {$wb1_y + $dual_height + $butterfly_channel}]

# the spectrum row ends over the FFT column's east edge, which keeps the east strip open to the north edge
set spectrum_gap 40.0
set spec1_x [expr {$fft_x + $dual_width - $single_width}]
set spec0_x [expr {$spec1_x - $spectrum_gap - $single_width}]

# macro places: name, x and y of the lower left corner, orientation, and
# halos west, south, east, north (um); the pin edge of R0 is the south edge
set macro_plan [list \
    u_rec3  $record_x $rec3_y MX 10 20 10 10 \
    u_rec2  $record_x $rec2_y R0 10 10 10 20 \
    u_rec1  $record_x $rec1_y MX 10 20 10 10 \
    u_rec0  $record_x $rec0_y R0 10 10 10 20 \
    u_wb1   $fft_x    $wb1_y  MX 10 20 10 10 \
    u_wb0   $fft_x    $wb0_y  R0 10 10 10 20 \
    u_spec0 $spec0_x  north   R0 20 10 20 0 \
    u_spec1 $spec1_x  north   R0 20 10 20 0 \
]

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

# Pins face their pads. The chip spaces 20 leads evenly along each side of
# the ring, whose inner edge lies 100 um outside the partition, and centres a
# pad on each lead; leads here count from the south or west end of a side.
set ring_margin 100.0
set lead_pitch_x [expr {($core_width + 2 * $ring_margin) / 20}]
set lead_pitch_y [expr {($core_height + 2 * $ring_margin) / 20}]
proc lead_x {lead} {
    expr {($lead - 0.5) * $::lead_pitch_x - $::ring_margin}
}
proc lead_y {lead} {
    expr {($lead - 0.5) * $::lead_pitch_y - $::ring_margin}
}

# pins: side, first and last coordinate along the edge (um), ports in that
# order. The spectrum row covers the north pads, so the north pins stand in
# pad order west of it.
set pin_plan [list \
    left [lead_y 3] [lead_y 10] {sweep_start adc_frame adc_data[0] adc_data[1] adc_data[2] adc_data[3] adc_data[4] adc_data[5]} \
    left [lead_y 12] [lead_y 12] {adc_clk} \
    left [lead_y 14] [lead_y 19] {adc_data[6] adc_data[7] adc_data[8] adc_data[9] adc_data[10] adc_data[11]} \
    bottom [lead_x 9] [lead_x 9] {clk_core} \
    bottom [lead_x 11] [lead_x 13] {rst_n test_mode scan_en} \
    right [lead_y 2] [lead_y 8] {east_data[0] east_data[1] east_data[2] east_data[3] east_data[4] east_data[5] east_data[6]} \
    right [lead_y 10] [lead_y 10] {east_clk} \
    right [lead_y 12] [lead_y 19] {east_data[7] east_data[8] east_data[9] east_data[10] east_data[11] east_data[12] east_data[13] east_valid} \
    top [expr {$front_end_width + 20}] [expr {$spec0_x - 20}] {bist_fail bist_done irq spi_miso spi_mosi spi_cs_n spi_sclk} \
]
set pin_layer_horizontal Metal3
set pin_layer_vertical Metal4

# power grid
set rail_width 0.44
set core_strap_layer TopMetal1
set core_strap_width 2.2
# a pitch of 75.6 um left a 21% drop in the densest logic, 37.8 um about 5%
set core_strap_pitch 37.8
# 76 straps, centred across the core
set core_strap_offset 16.53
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
# clocks that are timed together with the core clock
set core_clock_family {clk_core east_div east_q90 east_clk}
# columns of the stitch order, so that each chain runs west to east in short hops
set scan_column_width 40.0

# spares
# one group: a scan flop and nine gates, every input on a tie cell of the group
set spare_mix {
    sg13g2_sdfrbpq_1 1
    sg13g2_mux2_1    1
    sg13g2_a22oi_1   1
    sg13g2_o21ai_1   1
    sg13g2_nand2_1   2
    sg13g2_nor2_1    2
    sg13g2_inv_1     2
}
set spare_prefix spare
# Twenty groups covered the free rows only to 496 um, over the stage's aim of
# 480, once the units' groups were placed, and twenty-four cover them to 436.
set spare_group_count 24
# bits of the metal revision field in ID, each a pair of tie cells
set revision_bits 4
# units that are most likely to change, by register name, served first
set spare_units {
    regs  u_regs.*
    sweep u_stream.u_control.*
    east  u_east.*
}
# Manhattan distance (um) from each register of those units, and from any standard cell, to a group
set spare_unit_distance 250
set spare_cover_distance 500
set spare_tie_fanout 8
# the stage places to these distances less an allowance for the legalizer's moves
set spare_placement_allowance 20
# groups keep clear of the clock entry, from the port to the core's middle
set spare_clock_ports {clk_core}
set spare_clock_clearance 20
# constant pins of the design share a tie cell within a square tile (um)
set tie_share_fanout 8
set tie_share_distance 80

# repair
set max_utilization 75
set setup_margin 0.0
# area recovery after repair, and the setup slack that it leaves in hand (ns)
set recover_power 20
set recover_margin 0.5
# outputs of the reset multiplexers, whose buffer trees the area recovery leaves as they are
set reset_tree_roots {u_core_reset_mux.u_cell u_adc_reset_mux.u_cell u_spi_reset_mux.u_cell}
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
set input_buffer sg13g2_buf_2
set output_buffer sg13g2_buf_4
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

