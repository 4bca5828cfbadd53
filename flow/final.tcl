source flow/settings.tcl
source flow/load.tcl

set ::clock_tree_built 1
load_scenes 14_fill {func} $view_corners

set block [ord::get_db_block]
write_db [file join $build_dir final.odb]
write_def [file join $build_dir final.def]
write_verilog -remove_cells $filler_cells [file join $build_dir final.v]

check_placement
drt::check_drc -output_file [file join $build_dir reports final_drc.rpt]
check_antennas -report_file [file join $build_dir reports final_antenna.rpt]

read_extracted_parasitics final $view_corners
set report [file join $build_dir reports final.rpt]
set channel [open $report w]
puts $channel "final layout, extracted, functional mode"
close $channel
report_scenes $report
report_design_area >> $report

# Static drop at the typical corner with default activity, fed as the chip
# feeds the partition: over its TopMetal1 pins, here a source every few microns.
proc write_sources {net_name volts file_name} {
    set block [ord::get_db_block]
    set channel [open $file_name w]
    foreach bterm [[$block findNet $net_name] getBTerms] {
        foreach bpin [$bterm getBPins] {
            foreach box [$bpin getBoxes] {
                if {[[$box getTechLayer] getName] ne $::core_strap_layer} {
                    continue
                }
                set x [expr {([$box xMin] + [$box xMax]) / 2}]
                for {set y [$box yMin]} {$y <= [$box yMax]} {incr y [dbu $::ir_source_pitch]} {
                    puts $channel [format "%.3f,%.3f,%.3f,%g" [um $x] [um $y] [um [$box getDX]] $volts]
                }
            }
        }
    }
    close $channel
}

set_scene func_typ
foreach {net_name volts} [list VDD $typical_supply_voltage VSS 0] {
    write_sources $net_name $volts [file join $build_dir final_sources_$net_name.csv]
    set_pdnsim_net_voltage -net $net_name -voltage $volts
}
foreach net_name {VDD VSS} {
    analyze_power_grid -net $net_name -corner func_typ -vsrc [file join $build_dir final_sources_$net_name.csv] \
        -voltage_file [file join $build_dir reports final_ir_$net_name.csv]
}

