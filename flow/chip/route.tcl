source flow/chip/settings.tcl
source flow/chip/load.tcl

load_chip_stage 3_pdn

# The kit's antenna deck counts a driver that only a higher metal joins, and the output
# pads' c2p pins carry no antenna area. A diode goes beside each of the partition's
# inputs and beside each pad gate that it drives.
set block [ord::get_db_block]
set diode_master [[ord::get_db] findMaster $antenna_cell]
set partition [$block findInst $partition_inst]
set diode_count 0
foreach iterm [$partition getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} {
        continue
    }
    if {[$iterm isInputSignal]} {
        set protected [list $iterm]
    } else {
        set protected {}
        foreach load [$net getITerms] {
            if {[$load getInst] ne $partition && [$load isInputSignal]} {
                lappend protected $load
            }
        }
    }
    foreach pin $protected {
        set box [$pin getBBox]
        set diode [odb::dbInst_create $block $diode_master "antenna_[incr diode_count]"]
        $diode setLocation [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
        $diode setPlacementStatus PLACED
        [$diode findITerm A] connect $net
    }
}
puts "antenna diodes: $diode_count"
global_connect
detailed_placement
check_placement -verbose

# routing
file mkdir [file join $chip_dir reports]
set_routing_layers -signal $min_routing_layer-$max_routing_layer
global_route -congestion_report_file [file join $chip_dir reports congestion.rpt]
check_antennas -report_file [file join $chip_dir reports antenna_global.rpt]
detailed_route -output_drc [file join $chip_dir reports route_drc.rpt] -verbose 1
check_antennas -report_file [file join $chip_dir reports antenna.rpt]

save_chip_stage 4_route
write_def [file join $chip_dir final.def]
write_verilog [file join $chip_dir final.v]
