source flow/settings.tcl
source flow/load.tcl

load_stage 7_repair

# the legalizer reads partial blockages as hard ones, which would empty the pin channels
foreach blockage [[ord::get_db_block] getBlockages] {
    if {[$blockage getMaxDensity] > 0 && [$blockage getMaxDensity] < 100} {
        $blockage setSoft
    }
}

detailed_placement
optimize_mirroring
check_placement -verbose

report_stage 8_place_detail
save_stage 8_place_detail
write_verilog [file join $build_dir 8_place_detail.v]
