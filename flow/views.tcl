source flow/settings.tcl
source flow/load.tcl

# one mode and one corner a session, so that each view holds its own corner's delays
set mode $::env(VIEW_MODE)
set corner $::env(VIEW_CORNER)
set view_dir [file join $build_dir views]
set view_name ${design_top}_${mode}_$corner
set view_lib [file join $view_dir $view_name.lib]
file mkdir $view_dir

read_lefs
foreach lib [corner_libraries $corner] {
    read_liberty $lib
}
read_db [file join $build_dir final.odb]
read_sdc [file join $build_dir final_views_$mode.sdc]
read_spef [file join $build_dir final_$corner.spef]

write_timing_model -library_name $view_name -cell_name $design_top $view_lib

# The model's delays are nominal and the chip derates every arc of the view,
# so the clock arcs below are measured without the partition's own derates.
set_timing_derate -early 1.0
set_timing_derate -late 1.0

# The forwarded clock's arcs, which the model leaves out: each output that
# carries a generated clock, with the input of its master and the clock's name.
# Shift mode has no forwarded clock, and its east outputs are scan data of scan_clk.
source flow/clock_arcs.tcl
if {$mode ne "shift"} {
    set view_clock_outputs {east_clk clk_core east_clk}
    add_clock_arcs $view_lib $view_clock_outputs
    # east_q90 rises on the falling edges of clk_core
    falling_edge_arcs $view_lib {east_q90}
}

# parasitics, abstract and netlist are the same in every mode
if {$mode eq "func"} {
    file copy -force [file join $build_dir final_$corner.spef] [file join $view_dir ${design_top}_$corner.spef]
    if {$corner eq "slow"} {
        write_abstract_lef -bloat_occupied_layers [file join $view_dir $design_top.lef]
        file copy -force [file join $build_dir final.v] [file join $view_dir $design_top.v]
    }
}
