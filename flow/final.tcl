source flow/settings.tcl
source flow/load.tcl

set ::clock_tree_built 1
load_scenes 14_fill {func} $view_corners

# Placement is done, and a soft blockage with a density limit is no legal DEF
# for other readers, so the placement blockages go.
set block [ord::get_db_block]
foreach blockage [$block getBlockages] {
    odb::dbBlockage_destroy $blockage
}
write_db [file join $build_dir final.odb]
write_def [file join $build_dir final.def]
write_verilog -remove_cells $filler_cells [file join $build_dir final.v]

check_placement
drt::check_drc -output_file [file join $build_dir reports final_drc.rpt]
check_antennas -report_file [file join $build_dir reports final_antenna.rpt]

# constraints of the timing views: the functional mode as read here, less
# the driving cells, which would name this corner's library in every view
set written [file join $build_dir final_func.sdc]
write_sdc -mode func $written
set input [open $written]
set output [open [file join $build_dir final_views.sdc] w]
while {[gets $input line] >= 0} {
    if {![string match set_driving_cell* $line]} {
        puts $output $line
    }
}
close $input
close $output

read_extracted_parasitics final $view_corners
set report [file join $build_dir reports final.rpt]
set channel [open $report w]
puts $channel "final layout, extracted, functional mode"
close $channel
report_scenes $report
report_design_area >> $report
