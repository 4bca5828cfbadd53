# usage: gatesyn tools/synth.tcl RTL_LIST SDC OUT_DIR
lassign $argv rtl_list sdc_file out_dir
set top $::env(DESIGN_TOP)
file mkdir $out_dir

set_thread_count $::env(THREADS)

# libraries, memories last
read_liberty -dont_use {sg13g2_IOPad* sg13g2_sighold} $::env(STDCELL_SLOW_LIB)
foreach lib $::env(SRAM_SLOW_LIBS) {
    read_liberty $lib
}
read_lef $::env(TECH_LEF)
read_lef $::env(STDCELL_LEF)
foreach lef $::env(SRAM_LEFS) {
    read_lef $lef
}

# sources from the file list, relative to the list
set rtl_dir [file dirname $rtl_list]
set sources {}
set list_file [open $rtl_list]
foreach line [split [read $list_file] \n] {
    set line [string trim [regsub {(//|#).*} $line {}]]
    if {$line eq ""} {
        continue
    }
    if {[file exists [file join $rtl_dir $line]]} {
        lappend sources [file join $rtl_dir $line]
    } else {
        lappend sources $line
    }
}
close $list_file

# registers stay as written so that the RTL checks can pair them
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

read_rtl -top $top {*}$sources
link_design $top
read_sdc $sdc_file

# clock gates, clock muxes and buffers that the wrappers instantiate
set kit_cells [get_cells -hierarchical -filter "ref_name =~ sg13g2_*"]
puts "kept kit cells: [llength $kit_cells]"
if {[llength $kit_cells] > 0} {
    set_dont_touch $kit_cells
}

# high effort: at the default the estimate missed the clock by 2.0% and the
# placed partition stood over its 52% utilization; high gives 460 fewer cells
synthesize -effort high -stages [file join $out_dir stages]

report_results > [file join $out_dir synth_results.rpt]
report_cell_usage -flat > [file join $out_dir synth_cells.rpt]
report_design_area > [file join $out_dir synth_area.rpt]
write_netlist [file join $out_dir 1_synth.v]
