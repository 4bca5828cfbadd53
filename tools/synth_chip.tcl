# usage: gatesyn tools/synth_chip.tcl RTL OUT_DIR
# The top holds pads and the partition only, so synthesis maps nothing and keeps every instance.
lassign $argv rtl out_dir
set top radome_fsi
file mkdir $out_dir

set_thread_count $::env(THREADS)

# libraries, the partition's timing view last
read_liberty $::env(STDCELL_SLOW_LIB)
read_liberty $::env(IO_SLOW_LIB)
read_liberty $::env(PARTITION_SLOW_LIB)
read_lef $::env(TECH_LEF)

read_rtl -top $top $rtl
link_design $top

synthesize

report_results > [file join $out_dir synth_results.rpt]
report_cell_usage -flat > [file join $out_dir synth_cells.rpt]
write_netlist [file join $out_dir 1_synth.v]
