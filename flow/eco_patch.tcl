source flow/settings.tcl
source flow/load.tcl

set ::clock_tree_built 1
load_scenes eco_start $repair_modes $repair_corners
set_routing_layers -signal $min_routing_layer-$max_routing_layer

set block [ord::get_db_block]
set db [ord::get_db]
set report_dir [file join $build_dir reports]
set report [file join $report_dir eco_patch_layout.rpt]
set channel [open $report w]
puts $channel "release 1.2 layout, extracted"
close $channel
read_extracted_parasitics eco_start_before $repair_corners
report_scenes $report

# the patch: new nets, copied gates, added registers and the sinks that change cones
source $::env(ECO_PATCH)

proc find_net {kind name} {
    set net [[ord::get_db_block] findNet $name]
    if {$net eq "NULL"} {
        error "eco: $kind net $name not found"
    }
    return $net
}

proc connect_pins {inst connections} {
    foreach connection $connections {
        lassign $connection pin kind net_name
        if {$kind eq "nearest"} {
            lappend ::deferred [list $inst $pin $net_name]
            continue
        }
        set iterm [$inst findITerm $pin]
        if {$iterm eq "NULL"} {
            error "eco: [$inst getName] has no pin $pin"
        }
        $iterm disconnect
        $iterm connect [find_net $kind $net_name]
    }
}

proc name_prefix_length {first second} {
    set length 0
    foreach a [split $first ""] b [split $second ""] {
        if {$a ne $b} {
            break
        }
        incr length
    }
    return $length
}

# the existing scan cell whose name is nearest, for the pins that synthesis leaves out
proc sibling {name exclude} {
    set best ""
    set best_length -1
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] getName] ni $::scan_cells || [$inst getName] in $exclude} {
            continue
        }
        set length [name_prefix_length [$inst getName] $name]
        if {$length > $best_length} {
            set best $inst
            set best_length $length
        }
    }
    return $best
}

# nets whose pins change, for rerouting
set touched {}
proc touch {net} {
    if {$net ne "NULL"} {
        dict set ::touched [$net getName] 1
    }
}

remove_fillers
global_route -start_incremental

set deferred {}
foreach name $eco_nets {
    if {[$block findNet $name] ne "NULL"} {
        error "eco: net $name exists already"
    }
    odb::dbNet_create $block $name
}

set added {}
foreach cell $eco_cells {
    lassign $cell name master_name connections
    if {[$block findInst $name] ne "NULL"} {
        error "eco: cell $name exists already"
    }
    set inst [odb::dbInst_create $block [$db findMaster $master_name] $name]
    connect_pins $inst $connections
    lappend added $inst
}

# added registers are scan cells like every other flop
set added_registers {}
foreach register $eco_registers {
    lassign $register name master_name connections
    set inst [odb::dbInst_create $block [$db findMaster [dict get $scan_twins $master_name]] $name]
    connect_pins $inst $connections
    lappend added $inst
    lappend added_registers $inst
}

foreach sink $eco_reconnect {
    lassign $sink inst_name pin kind net_name
    set inst [$block findInst $inst_name]
    if {$inst eq "NULL"} {
        error "eco: sink $inst_name not found"
    }
    set iterm [$inst findITerm $pin]
    touch [$iterm getNet]
    $iterm disconnect
    $iterm connect [find_net $kind $net_name]
}

# Each added register joins the chain of its sibling, right after it, so
# that the chain keeps its clock and edge and grows by one.
set added_names [lmap inst $added_registers {$inst getName}]
foreach inst $added_registers {
    set neighbour [sibling [$inst getName] $added_names]
    [$inst findITerm SCE] connect [[$neighbour findITerm SCE] getNet]
    set neighbour_output [[$neighbour findITerm Q] getNet]
    set next {}
    foreach iterm [$neighbour_output getITerms] {
        if {[[$iterm getMTerm] getName] eq "SCD"} {
            lappend next $iterm
        }
    }
    set output [[$inst findITerm Q] getNet]
    if {[llength $next] == 1} {
        set next_pin [lindex $next 0]
        $next_pin disconnect
        $next_pin connect $output
        [$inst findITerm SCD] connect $neighbour_output
    } else {
        # the neighbour ends its chain: the register goes ahead of it
        set previous [[$neighbour findITerm SCD] getNet]
        [$neighbour findITerm SCD] disconnect
        [$neighbour findITerm SCD] connect $output
        [$inst findITerm SCD] connect $previous
    }
    puts "eco: [$inst getName] joins the scan chain beside [$neighbour getName]"
}

# dead logic: gates, buffers and their antenna diodes that drive nothing
proc drives_nothing {inst} {
    set outputs 0
    foreach iterm [$inst getITerms] {
        if {[$iterm getSigType] in {POWER GROUND} || [$iterm isInputSignal]} {
            continue
        }
        incr outputs
        set net [$iterm getNet]
        if {$net eq "NULL"} {
            continue
        }
        if {[llength [$net getBTerms]] > 0} {
            return 0
        }
        foreach load [$net getITerms] {
            if {$load ne $iterm && [[$load getInst] getMaster] ne [$::db findMaster $::antenna_diode]} {
                return 0
            }
        }
    }
    return [expr {$outputs > 0}]
}

set removed {}
set sweeping 1
while {$sweeping} {
    set sweeping 0
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {[$master isBlock] || [$master getName] in $scan_cells || [$inst isDoNotTouch]} {
            continue
        }
        if {![drives_nothing $inst]} {
            continue
        }
        set nets {}
        foreach iterm [$inst getITerms] {
            if {[$iterm getSigType] ni {POWER GROUND} && [$iterm getNet] ne "NULL"} {
                lappend nets [$iterm getNet]
            }
        }
        lappend removed "[$inst getName] [$master getName]"
        odb::dbInst_destroy $inst
        foreach net $nets {
            touch $net
            set diodes {}
            foreach iterm [$net getITerms] {
                if {[[$iterm getInst] getMaster] eq [$db findMaster $antenna_diode]} {
                    lappend diodes [$iterm getInst]
                }
            }
            if {[llength $diodes] == [llength [$net getITerms]]} {
                foreach diode $diodes {
                    lappend removed "[$diode getName] $antenna_diode"
                    odb::dbInst_destroy $diode
                }
            }
        }
        set sweeping 1
    }
}
foreach net [$block getNets] {
    if {[llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0 && ![$net isSpecial]} {
        dict unset touched [$net getName]
        odb::dbNet_destroy $net
    }
}

# New cells start at the middle of the cells that they connect to, over
# nets of small fanout, and are then legalized with every other cell locked.
proc start_location {inst} {
    set x 0
    set y 0
    set count 0
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$iterm getSigType] in {POWER GROUND CLOCK} || [llength [$net getITerms]] > 12} {
            continue
        }
        foreach other [$net getITerms] {
            set other_inst [$other getInst]
            if {$other_inst eq $inst || ![$other_inst isPlaced]} {
                continue
            }
            lassign [$other_inst getLocation] other_x other_y
            incr x $other_x
            incr y $other_y
            incr count
        }
    }
    if {$count == 0} {
        return {}
    }
    return [list [expr {$x / $count}] [expr {$y / $count}]]
}

set unplaced $added
for {set round 0} {$round < 20 && [llength $unplaced] > 0} {incr round} {
    set waiting {}
    foreach inst $unplaced {
        set location [start_location $inst]
        if {$location eq ""} {
            lappend waiting $inst
            continue
        }
        $inst setLocation {*}$location
        $inst setPlacementStatus PLACED
    }
    set unplaced $waiting
}
if {[llength $unplaced] > 0} {
    error "eco: no start location for [lmap inst $unplaced {$inst getName}]"
}

set locked {}
foreach inst [$block getInsts] {
    if {$inst ni $added && [$inst getPlacementStatus] eq "PLACED"} {
        $inst setPlacementStatus LOCKED
        lappend locked $inst
    }
}
legalize
foreach inst $locked {
    $inst setPlacementStatus PLACED
}
global_connect

# clock and reset pins of the added registers: the nearest leaf net with room
proc distance_to_net {inst net} {
    lassign [$inst getLocation] x y
    set best ""
    foreach iterm [$net getITerms] {
        lassign [[$iterm getInst] getLocation] other_x other_y
        set distance [expr {abs($x - $other_x) + abs($y - $other_y)}]
        if {$best eq "" || $distance < $best} {
            set best $distance
        }
    }
    return $best
}

set cts_fanout_limit 8
foreach entry $deferred {
    lassign $entry inst pin candidates
    set best ""
    foreach name $candidates {
        set net [find_net routed $name]
        if {[llength [$net getITerms]] > $cts_fanout_limit} {
            continue
        }
        set distance [distance_to_net $inst $net]
        if {$best eq "" || $distance < [lindex $best 1]} {
            set best [list $net $distance]
        }
    }
    if {$best eq ""} {
        error "eco: no net with room for [$inst getName]/$pin"
    }
    lassign $best net distance
    [$inst findITerm $pin] connect $net
    puts [format "eco: [$inst getName]/$pin on [$net getName], %.1f um away" [um $distance]]
}

foreach inst $added {
    foreach iterm [$inst getITerms] {
        touch [$iterm getNet]
    }
}

# repair of slew, load and hold on the new cells only
set before_repair [instance_names]
foreach inst [$block getInsts] {
    if {$inst ni $added} {
        $inst setDoNotTouch 1
    }
}
estimate_parasitics -placement
repair_design -max_utilization $max_utilization
repair_timing -hold -hold_margin $hold_margin -max_utilization $max_utilization
set repaired [new_instances $before_repair]
foreach inst [$block getInsts] {
    $inst setDoNotTouch 0
}
foreach inst $repaired {
    lappend added $inst
    foreach iterm [$inst getITerms] {
        touch [$iterm getNet]
    }
}
if {[llength $repaired] > 0} {
    set locked {}
    foreach inst [$block getInsts] {
        if {$inst ni $repaired && [$inst getPlacementStatus] eq "PLACED"} {
            $inst setPlacementStatus LOCKED
            lappend locked $inst
        }
    }
    legalize
    foreach inst $locked {
        $inst setPlacementStatus PLACED
    }
    global_connect
}

# the touched nets lose their wires and are routed again
set rerouted 0
foreach name [dict keys $touched] {
    set net [$block findNet $name]
    if {$net eq "NULL" || [$net isSpecial]} {
        continue
    }
    if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
    }
    incr rerouted
}
global_route -end_incremental

set channel [open [file join $report_dir eco_patch.txt] w]
puts $channel "added [llength $added]"
foreach inst $added {
    puts $channel "  [$inst getName] [[$inst getMaster] getName]"
}
puts $channel "removed [llength $removed]"
foreach entry $removed {
    puts $channel "  $entry"
}
puts $channel "nets rerouted $rerouted"
close $channel
puts "eco: [llength $added] cells added, [llength $removed] removed, $rerouted nets to route again"

detailed_route -output_drc [file join $report_dir eco_route_drc.rpt] \
    -bottom_routing_layer $min_routing_layer -top_routing_layer $max_routing_layer -verbose 1
check_antennas -report_file [file join $report_dir eco_antenna.rpt]
save_stage 13_eco

read_extracted_parasitics 13_eco $repair_corners
set channel [open $report a]
puts $channel "\nafter the functional ECO, extracted"
close $channel
report_scenes $report
foreach scene {func_slow func_fast shift_fast} {
    report_checks -path_delay max -group_path_count 3 -scenes $scene >> $report
    report_checks -path_delay min -group_path_count 3 -scenes $scene >> $report
}
