source flow/settings.tcl
source flow/load.tcl

read_lefs
read_db [file join $build_dir 13_eco.odb]

# Placement is done, so the placement blockages go: the rows under the wider
# halos get fillers too, and a soft blockage with a density limit is no legal
# DEF for other readers.
foreach blockage [[ord::get_db_block] getBlockages] {
    odb::dbBlockage_destroy $blockage
}

filler_placement $filler_cells
global_connect
check_placement -verbose

save_stage 14_fill
