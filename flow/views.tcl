source flow/settings.tcl
source flow/load.tcl

# one corner a session, so that each view holds its own corner's delays
set corner $::env(VIEW_CORNER)
set view_dir [file join $build_dir views]
file mkdir $view_dir

read_lefs
foreach lib [corner_libraries $corner] {
    read_liberty $lib
}
read_db [file join $build_dir final.odb]
read_sdc [file join $build_dir final_views.sdc]
read_spef [file join $build_dir final_$corner.spef]

write_timing_model -library_name ${design_top}_$corner -cell_name $design_top \
    [file join $view_dir ${design_top}_$corner.lib]
# the forwarded clocks' arcs, which the model leaves out: each output that
# carries a generated clock, with the input of its master and the clock's name
source flow/clock_arcs.tcl
set view_clock_outputs {east_clk clk_core east_clk}
add_clock_arcs [file join $view_dir ${design_top}_$corner.lib] $view_clock_outputs
# east_q90 rises on the falling edges of clk_core
falling_edge_arcs [file join $view_dir ${design_top}_$corner.lib] {east_q90}
file copy -force [file join $build_dir final_$corner.spef] [file join $view_dir ${design_top}_$corner.spef]

if {$corner eq "slow"} {
    write_abstract_lef -bloat_occupied_layers [file join $view_dir $design_top.lef]
    file copy -force [file join $build_dir final.v] [file join $view_dir $design_top.v]
}
