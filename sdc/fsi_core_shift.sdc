# scan clock
create_clock -name scan_clk -period 40.0 [get_ports clk_core]
set_clock_uncertainty -setup 1.2 [get_clocks scan_clk]
set_clock_uncertainty -hold 0.05 [get_clocks scan_clk]

# clocks after the tree
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

# test mode
# test_mode high gives every domain clk_core through the test clock muxes and
# takes the resets straight from rst_n. scan_en stays free, so that shift and
# capture are both timed.
set_case_analysis 1 [get_ports test_mode]
# The timer does not prune a mux input by the constant on its select. The
# functional inputs of the clock and reset muxes are cut here, so that the
# forwarded clock registers and the synchronized resets do not act as clocks
# or resets in test mode.
set_disable_timing -from A0 -to X [get_cells {u_clk_adc_mux.u_cell u_clk_spi_mux.u_cell u_clk_east_mux.u_cell}]
set_disable_timing -from A0 -to X [get_cells {u_core_reset_mux.u_cell u_adc_reset_mux.u_cell u_spi_reset_mux.u_cell}]

# drivers and loads
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.1 [all_outputs]

# tester inputs, scan inputs among them
# The chip's tester budget is 12.0 ns max and 1.0 ns min at the pads. Its
# clock pad reaches the partition about 0.1 ns after the data pads at the slow
# corner, so 0.2 ns of the minimum is kept here for that mismatch.
set tester_inputs [get_ports {adc_data[*] adc_frame spi_mosi spi_cs_n}]
set_input_delay -clock scan_clk -max 12.0 $tester_inputs
set_input_delay -clock scan_clk -min 0.8 $tester_inputs

# tester outputs, scan outputs among them
# The tester strobes its outputs late in the 40 ns shift cycle, so an output
# need not hold past the clock edge that changes it. A hold of 1 ns had put
# three delay cells on every east output, which the chip's setup then lacked.
set_output_delay -clock scan_clk -max 12.0 [all_outputs]
set_output_delay -clock scan_clk -min 0.0 [all_outputs]

# asynchronous inputs
set async_inputs [get_ports {scan_en rst_n sweep_start}]
set_input_delay -clock scan_clk 0.0 $async_inputs
# The tester changes scan_en and rst_n only while scan_clk is low, and
# sweep_start ends on a synchronizer, so their delay is bounded to half the
# scan period. The input delay above only gives the bound a start.
set_max_delay 20.0 -ignore_clock_latency -from $async_inputs
set_false_path -hold -from $async_inputs

source [file join [file dirname [info script]] derate.sdc]
