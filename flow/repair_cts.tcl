source flow/settings.tcl
source flow/load.tcl

set ::clock_tree_built 1
load_scenes 9_cts $repair_modes $repair_corners

set block [ord::get_db_block]
set_routing_layers -signal $min_routing_layer-$max_routing_layer
estimate_parasitics -placement

set report [file join $build_dir reports 10_repair_cts.rpt]
file mkdir [file dirname $report]
set channel [open $report w]
puts $channel "before repair"
close $channel
report_scenes $report

set before_repair [instance_names]
set fixed_cells {}

# a buffer at each input that meets logic directly
set block [ord::get_db_block]
foreach bterm [$block getBTerms] {
    set net [$bterm getNet]
    if {[$bterm getIoType] ne "INPUT" || $net eq "NULL" || [$net getSigType] eq "CLOCK"} {
        continue
    }
    set bare 0
    foreach iterm [$net getITerms] {
        if {![string match sg13g2_buf_* [[[$iterm getInst] getMaster] getName]]} {
            set bare 1
        }
    }
    if {$bare} {
        set name [string map {[ _ ] {}} [$bterm getName]]
        lappend fixed_cells [insert_buffer -buffer_cell $input_buffer -net [get_nets [$net getName]] \
            -buffer_name ${name}_input -net_name ${name}_buffered]
        puts "repair: buffer at input [$bterm getName]"
    }
}
# and one at each output that a register or gate drives directly, since a
# register at its own pin needs no repair buffer
foreach bterm [$block getBTerms] {
    set net [$bterm getNet]
    if {[$bterm getIoType] ne "OUTPUT" || $net eq "NULL"} {
        continue
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL" || [regexp {^sg13g2_(buf|inv)_} [[[$driver getInst] getMaster] getName]]} {
        continue
    }
    set name [string map {[ _ ] {}} [$bterm getName]]
    lappend fixed_cells [insert_buffer -buffer_cell $output_buffer -net [get_nets [$net getName]] \
        -buffer_name ${name}_output -net_name ${name}_unbuffered]
    puts "repair: buffer at output [$bterm getName]"
}

# the repairs would take these out again
set_dont_touch $fixed_cells

repair_design -max_utilization $max_utilization
repair_timing -setup -setup_margin $setup_margin -max_utilization $max_utilization
set moved [repair_hold]
set added [new_instances $before_repair]
puts "repair: [llength $added] cells added, $moved hold cells taken out of the pin channels"
check_placement -verbose

estimate_parasitics -placement
set channel [open $report a]
puts $channel "\nafter repair: [llength $added] cells added, $moved hold cells taken out of the pin channels"
close $channel
report_scenes $report
report_design_area >> $report
report_clock_latency >> $report
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $report
foreach scene {func_slow func_fast shift_fast} {
    report_checks -path_delay max -group_path_count 3 -scenes $scene >> $report
    report_checks -path_delay min -group_path_count 3 -scenes $scene >> $report
}

save_stage 10_repair_cts
