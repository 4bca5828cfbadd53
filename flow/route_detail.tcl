source flow/settings.tcl
source flow/load.tcl

set ::clock_tree_built 1
load_scenes 11_route_global $repair_modes $repair_corners

set report_dir [file join $build_dir reports]
detailed_route -output_drc [file join $report_dir 12_route_drc.rpt] \
    -bottom_routing_layer $min_routing_layer -top_routing_layer $max_routing_layer -verbose 1
check_antennas -report_file [file join $report_dir 12_antenna.rpt]

# extraction drops the router's patches, so the database is written first
save_stage 12_route_detail

read_extracted_parasitics 12_route_detail $repair_corners
set report [file join $report_dir 12_route_detail.rpt]
set channel [open $report w]
puts $channel "after detailed routing, extracted"
close $channel
report_scenes $report
report_design_area >> $report
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $report
foreach scene {func_slow func_fast shift_fast} {
    report_checks -path_delay max -group_path_count 3 -scenes $scene >> $report
    report_checks -path_delay min -group_path_count 3 -scenes $scene >> $report
}
