source flow/settings.tcl
source flow/load.tcl

read_lefs
read_db [file join $build_dir 13_eco.odb]

filler_placement $filler_cells
global_connect
check_placement -verbose

save_stage 14_fill
