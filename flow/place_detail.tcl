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

# static drop under the default activity; sign-off repeats it with the workload and the pads as sources
set_pdnsim_net_voltage -net VDD -voltage $supply_voltage
set_pdnsim_net_voltage -net VSS -voltage 0
analyze_power_grid -net VDD
analyze_power_grid -net VSS
save_stage 8_place_detail
write_verilog [file join $build_dir 8_place_detail.v]
