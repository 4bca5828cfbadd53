# core clock
create_clock -name clk_core -period 8.68 [get_ports clk_core]
set_clock_uncertainty -setup 0.2604 [get_clocks clk_core]
set_clock_uncertainty -hold 0.05 [get_clocks clk_core]

# forwarded clock
# east_div is defined on the buffer after the divide-by-2 register, since a
# generated clock on the register's own output stops the tree builder
create_generated_clock -name east_div -source [get_ports clk_core] -divide_by 2 \
    [get_pins u_east_div_buf.u_cell/X]
# east_q90_reg samples east_div on the falling edge of clk_core, so its clock
# follows the core clock's falling edges and its master is clk_core
create_generated_clock -name east_q90 -source [get_ports clk_core] -edges {2 4 6} \
    [get_pins u_east_q90_buf.u_cell/X]
create_generated_clock -name east_clk -source [get_pins u_east_div_buf.u_cell/X] \
    -master_clock east_div -divide_by 1 [get_ports east_clk]
set_clock_uncertainty -setup 0.5208 [get_clocks {east_div east_q90 east_clk}]
set_clock_uncertainty -hold 0.05 [get_clocks {east_div east_q90 east_clk}]

# ADC clock
create_clock -name adc_clk -period 17.36 [get_ports adc_clk]
set_clock_uncertainty -setup 0.5208 [get_clocks adc_clk]
set_clock_uncertainty -hold 0.05 [get_clocks adc_clk]

# SPI clock
create_clock -name spi_sclk -period 50.0 [get_ports spi_sclk]
set_clock_uncertainty -setup 1.5 [get_clocks spi_sclk]
set_clock_uncertainty -hold 0.05 [get_clocks spi_sclk]

# clocks after the tree
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

# operating mode
# test_mode and scan_en stay low in functional and BIST operation, which
# selects the functional clocks and synchronized resets and stops scan shift
set_case_analysis 0 [get_ports test_mode]
set_case_analysis 0 [get_ports scan_en]
# the BIST enable register holds one value for the whole mode: 0 in
# functional operation, 1 during a BIST run
set_case_analysis $bist_enable [get_pins {u_mbist.bist_en_reg*/Q}]
# The timer does not prune a mux input by the constant on its select. The
# test inputs of the clock and reset muxes are cut here, so that clk_core and
# the raw reset do not reach the functional domains.
set_disable_timing -from A1 -to X [get_cells {u_clk_adc_mux.u_cell u_clk_spi_mux.u_cell u_clk_east_mux.u_cell}]
set_disable_timing -from A1 -to X [get_cells {u_core_reset_mux.u_cell u_adc_reset_mux.u_cell u_spi_reset_mux.u_cell}]

# drivers and loads
# the loads stand for the pad input and the wire across the pad ring
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.1 [all_outputs]

# ADC port
# the chip budget is 6.9 ns max and 1.0 ns min at the pads, and 0.2 ns is
# kept here for the mismatch of the data and clock pads
set adc_inputs [get_ports {adc_data[*] adc_frame}]
set_input_delay -clock adc_clk -max 7.1 $adc_inputs
set_input_delay -clock adc_clk -min 0.8 $adc_inputs

# east port
# 0.5 ns of the chip budget is kept for the derate of the two 30 mA pads
set east_outputs [get_ports {east_data[*] east_valid}]
set_output_delay -clock east_clk -max 9.2 $east_outputs
set_output_delay -clock east_clk -min -1.5 $east_outputs

# SPI port, mode 0
# the host drives spi_mosi and spi_cs_n after the falling edge of spi_sclk
set spi_inputs [get_ports {spi_mosi spi_cs_n}]
set_input_delay -clock spi_sclk -clock_fall -max 10.2 $spi_inputs
set_input_delay -clock spi_sclk -clock_fall -min -0.2 $spi_inputs
set_output_delay -clock spi_sclk -max 10.2 [get_ports spi_miso]
set_output_delay -clock spi_sclk -min -0.2 [get_ports spi_miso]

# status outputs
set status_outputs [get_ports {irq bist_done bist_fail}]
# irq and the BIST flags are levels that the host polls or waits for, so
# they are bounded rather than timed to a host clock
set_max_delay 8.68 -ignore_clock_latency -to $status_outputs
set_false_path -hold -to $status_outputs

# asynchronous inputs
set async_inputs [get_ports {sweep_start rst_n}]
set_input_delay -clock clk_core 0.0 $async_inputs
# sweep_start and rst_n end on two-flop synchronizers, so only their delay is
# bounded, to one core period. The input delay above only gives the bound a
# start.
set_max_delay 8.68 -ignore_clock_latency -from $async_inputs
set_false_path -hold -from $async_inputs

# clock domain crossings
# adc_clk and spi_sclk are asynchronous to clk_core. Every crossing goes
# through a synchronizer or a Gray-coded pointer, or is data held until a
# synchronized flag qualifies it, so the paths are bounded to one core period
# to keep Gray bits in order and held data ahead of its flag.
set_max_delay 8.68 -ignore_clock_latency -from [get_clocks adc_clk] -to [get_clocks clk_core]
set_max_delay 8.68 -ignore_clock_latency -from [get_clocks clk_core] -to [get_clocks adc_clk]
set_max_delay 8.68 -ignore_clock_latency -from [get_clocks spi_sclk] -to [get_clocks clk_core]
set_max_delay 8.68 -ignore_clock_latency -from [get_clocks clk_core] -to [get_clocks spi_sclk]
set_false_path -hold -from [get_clocks adc_clk] -to [get_clocks clk_core]
set_false_path -hold -from [get_clocks clk_core] -to [get_clocks adc_clk]
set_false_path -hold -from [get_clocks spi_sclk] -to [get_clocks clk_core]
set_false_path -hold -from [get_clocks clk_core] -to [get_clocks spi_sclk]
# spi_cs_n reaches the core only through its synchronizer, and its arrival
# already holds the host's 10.2 ns, so its bound is one core period after that
set_max_delay 18.88 -ignore_clock_latency -from [get_ports spi_cs_n] -to [get_clocks clk_core]
# The scan inputs among the ADC pins reach the scan-data pins of chain heads in
# the core and SPI domains, and these are their only paths into those domains.
# The kit's scan flops give that check no enable condition, so the paths show
# although scan_en holds them idle. Like spi_cs_n, and as at the chip, their
# arrival holds the ADC's 7.1 ns, so they are bounded to one core period after it.
set_max_delay 15.78 -ignore_clock_latency -from [get_ports {adc_data[*]}] -to [get_clocks {clk_core spi_sclk}]
set_false_path -hold -from [get_ports {adc_data[*]}] -to [get_clocks spi_sclk]

source [file join [file dirname [info script]] derate.sdc]
