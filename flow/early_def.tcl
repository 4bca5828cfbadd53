source flow/settings.tcl
source flow/load.tcl

load_stage 8_place_detail

# a soft blockage with a density limit is no legal DEF for other readers, and
# the early checks need no blockages
set block [ord::get_db_block]
foreach blockage [$block getBlockages] {
    odb::dbBlockage_destroy $blockage
}
write_def [file join $build_dir 8_place_detail_early.def]
