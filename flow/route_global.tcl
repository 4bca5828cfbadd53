source flow/settings.tcl
source flow/load.tcl

set ::clock_tree_built 1
load_scenes 10_repair_cts $repair_modes $repair_corners

set block [ord::get_db_block]

# The partition's abstract carries no antenna figures, so the chip's wire to
# an input pin would meet the gates inside unprotected. A diode beside each
# input pin guards that net whatever the chip adds.
set diode_master [[ord::get_db] findMaster $antenna_diode]
foreach bterm [$block getBTerms] {
    if {[$bterm getIoType] ne "INPUT" || [$bterm getNet] eq "NULL"} {
        continue
    }
    set box [$bterm getBBox]
    set x [expr {min(max([$box xMin], [dbu 2.0]), [dbu [expr {$core_width - 4.0}]])}]
    set y [expr {min(max([$box yMin], [dbu 4.0]), [dbu [expr {$core_height - 8.0}]])}]
    # no brackets in the name, which readers of the parasitics take for a bus
    set diode [odb::dbInst_create $block $diode_master "[string map {[ _ ] {}} [$bterm getName]]_antenna"]
    $diode setLocation $x $y
    $diode setPlacementStatus PLACED
    [$diode findITerm A] connect [$bterm getNet]
}
global_connect
legalize

# routing resources, by the direction and use of each layer
set_routing_layers -signal $min_routing_layer-$max_routing_layer
foreach {layer adjustment} $layer_adjustments {
    set_global_routing_layer_adjustment $layer $adjustment
}

set report [file join $build_dir reports 11_route_global.rpt]
file mkdir [file dirname $report]
global_route -congestion_report_file [file join $build_dir reports 11_congestion.rpt] -verbose

estimate_parasitics -global_routing
set channel [open $report w]
puts $channel "after global routing"
close $channel
report_scenes $report

# hold and setup once more on the routes' parasitics; new hold cells keep out
# of the pin channels as after the tree
global_route -start_incremental
set before_repair [instance_names]
repair_timing -setup -setup_margin $setup_margin -max_utilization $max_utilization
set moved [repair_hold]
global_route -end_incremental

estimate_parasitics -global_routing
set channel [open $report a]
puts $channel "\nafter repair: [llength [new_instances $before_repair]] cells added, $moved hold cells taken out of the pin channels"
close $channel
report_scenes $report

repair_antennas $antenna_diode -ratio_margin $antenna_ratio_margin
check_antennas -report_file [file join $build_dir reports 11_antenna.rpt]

report_design_area >> $report
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $report
foreach scene {func_slow func_fast shift_fast} {
    report_checks -path_delay max -group_path_count 3 -scenes $scene >> $report
    report_checks -path_delay min -group_path_count 3 -scenes $scene >> $report
}

save_stage 11_route_global
