source flow/settings.tcl
source flow/load.tcl

set ::clock_tree_built 1
load_scenes 12_route_detail $repair_modes $repair_corners
set_routing_layers -signal $min_routing_layer-$max_routing_layer

set report_dir [file join $build_dir reports]
set report [file join $report_dir 13_eco.rpt]
read_extracted_parasitics 13_eco_before $repair_corners
set channel [open $report w]
puts $channel "before the ECO, extracted"
close $channel
report_scenes $report

# repairs on the extracted parasitics, then the changed nets are routed again
global_route -start_incremental
set before_eco [instance_names]
repair_design -max_utilization $max_utilization
# The chip's metal fill over the partition adds about 15% of wire capacitance,
# which these parasitics leave out. It cost the worst paths up to 0.25 ns
# (make fill_timing), so setup is repaired here with that much to spare, and
# more since the area recovery before the tree left many paths near 0.3 ns.
set fill_setup_margin 0.45
run_hook eco_setup
repair_timing -setup -setup_margin $fill_setup_margin -max_utilization $max_utilization
set moved [repair_hold]
global_route -end_incremental
set added [llength [new_instances $before_eco]]
puts "eco: $added cells added, $moved hold cells taken out of the pin channels"

detailed_route -output_drc [file join $report_dir 13_eco_drc.rpt] \
    -bottom_routing_layer $min_routing_layer -top_routing_layer $max_routing_layer -verbose 1

# Sign-off's antenna check reads a routed Metal3 run to a macro pin up to 8% above
# this router's own check (203.6 against 187.8 on one SRAM address net), so the
# routed nets keep the global route's margin too. The repair bridges routed wires
# in place, and the router runs again only where it added a diode.
set antenna_diodes [repair_antennas $antenna_diode -ratio_margin $antenna_ratio_margin]
puts "eco: antenna diodes on the routed nets: $antenna_diodes"
set route_again [expr {$antenna_diodes ne "" && $antenna_diodes ne "0"}]

# The sign-off extraction leaves the driver of _05159_ apart from its loads
# where a Metal3 link joins the driver's via stack to the net's Metal2 trunk,
# though the router's wiring check, the routing check and LVS find the net
# whole. The router draws that link again when asked to route the net anew, so
# the net is routed again on Metal2 alone.
set eco_reroute_nets {_05159_}
set block [ord::get_db_block]
foreach name $eco_reroute_nets {
    set net [$block findNet $name]
    if {$net eq "NULL"} {
        puts "eco: net $name is not in this layout"
        continue
    }
    odb::dbWire_destroy [$net getWire]
    set_net_routing -layers $min_routing_layer [get_nets $name]
    puts "eco: net $name routed again on $min_routing_layer"
    set route_again 1
}
if {$route_again} {
    detailed_route -output_drc [file join $report_dir 13_eco_drc.rpt] \
        -bottom_routing_layer $min_routing_layer -top_routing_layer $max_routing_layer -verbose 1
}
check_antennas -report_file [file join $report_dir 13_antenna.rpt]
save_stage 13_eco

read_extracted_parasitics 13_eco $repair_corners
set channel [open $report a]
puts $channel "\nafter the ECO: $added cells added, $moved hold cells taken out of the pin channels"
close $channel
report_scenes $report
foreach scene {func_slow func_fast shift_fast} {
    report_checks -path_delay max -group_path_count 3 -scenes $scene >> $report
    report_checks -path_delay min -group_path_count 3 -scenes $scene >> $report
}
