source flow/settings.tcl
source flow/load.tcl

read_lef $::env(TECH_LEF)
read_lef $::env(STDCELL_LEF)
foreach lef $::env(SRAM_LEFS) {
    read_lef $lef
}
read_def $::env(CHECK_DEF)

set block [ord::get_db_block]
set failures 0

proc fail {message} {
    incr ::failures
    puts "FAIL  $message"
}

proc pass {message} {
    puts "ok    $message"
}

# a section passes when it added no failure
proc section {message} {
    if {$::failures == $::section_start} {
        pass $message
    }
    set ::section_start $::failures
}
set section_start 0

proc corners {box} {
    return [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}

proc is_spare {inst} {
    return [string match "${::spare_prefix}_*" [$inst getName]]
}

proc overlaps {a b} {
    lassign $a ax0 ay0 ax1 ay1
    lassign $b bx0 by0 bx1 by1
    return [expr {$ax0 < $bx1 && $bx0 < $ax1 && $ay0 < $by1 && $by0 < $ay1}]
}

# outline and utilization
set core [$block getCoreArea]
set core_w [um [$core dx]]
set core_h [um [$core dy]]
if {abs($core_w - $core_width) > 0.001 || abs($core_h - $core_height) > 0.001} {
    fail "core is $core_w x $core_h um, planned $core_width x $core_height um"
} else {
    pass "core $core_w x $core_h um"
}
set aspect [expr {$core_h / $core_w}]
if {abs($aspect - 1.3) > 0.05} {
    fail [format "aspect ratio %.3f, planned 1.3" $aspect]
} else {
    pass [format "aspect ratio %.3f (height over width)" $aspect]
}

set cell_area 0.0
set macro_area 0.0
set cells {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
    } elseif {![string match sg13g2_fill_* [$master getName]] && ![string match sg13g2_decap_* [$master getName]]} {
        set cell_area [expr {$cell_area + $area}]
        lappend cells $inst
    }
}
set utilization [expr {100.0 * ($cell_area + $macro_area) / ($core_w * $core_h)}]
# Fail more than 2 points below the target as well. The outline was set for 52% at RTL freeze,
# and the change of synthesis effort in release 1.2 moved the placed figure by 0.07 point, while
# 2 points (about 55,000 um2, 8% of the cell area) mean a lost unit or an outline that no longer fits.
set utilization_floor [expr {$utilization_target - 2.0}]
set summary [format "utilization %.2f%% (cells %.0f um2, macros %.0f um2), target %.0f%%, floor %.0f%%" \
    $utilization $cell_area $macro_area $utilization_target $utilization_floor]
if {$utilization > $utilization_target || $utilization < $utilization_floor} {
    fail $summary
} else {
    pass $summary
}

# macros
set section_start $failures
set grid [expr {round([[ord::get_db_tech] getManufacturingGrid])}]
set halo_boxes {}
foreach {name x y orient west south east north} $macro_plan {
    if {[catch {find_macro $name} inst]} {
        fail $inst
        continue
    }
    set box [$inst getBBox]
    set height [um [$box dy]]
    if {$y eq "north"} {
        set y [expr {$core_height - $height}]
    }
    if {[$inst getOrient] ne [expr {$orient eq "MX" ? "MX" : $orient}]} {
        fail "$name orientation [$inst getOrient], planned $orient"
    }
    set dx [expr {abs([um [$box xMin]] - $x)}]
    set dy [expr {abs([um [$box yMin]] - $y)}]
    if {$dx > $site_width * 2 || $dy > $row_height} {
        fail "$name at ([um [$box xMin]], [um [$box yMin]]), planned ($x, $y)"
    }
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
        fail "$name lies outside the core"
    }
    if {[$box xMin] % $grid || [$box yMin] % $grid} {
        fail "$name is off the manufacturing grid"
    }
    if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
        fail "$name is [$inst getPlacementStatus], not fixed"
    }
    lappend halo_boxes $name [list \
        [expr {[$box xMin] - [dbu $west]}] [expr {[$box yMin] - [dbu $south]}] \
        [expr {[$box xMax] + [dbu $east]}] [expr {[$box yMax] + [dbu $north]}]]
}
section "[expr {[llength $macro_plan] / 8}] macros checked for place, orientation, grid and status"

# halos and keep-outs
foreach {name halo} $halo_boxes {
    set intruders 0
    foreach inst $cells {
        if {[overlaps [corners [$inst getBBox]] $halo]} {
            incr intruders
            set example [$inst getName]
        }
    }
    if {$intruders} {
        fail "$intruders cells in the halo of $name, such as $example"
    }
}
section "halos of [expr {[llength $halo_boxes] / 2}] macros checked"

# pin channels hold the wrapper registers and what drives them
foreach pair $pin_channels {
    set lower [[find_macro [lindex $pair 0]] getBBox]
    set upper [[find_macro [lindex $pair 1]] getBBox]
    set channel [list [$lower xMin] [$lower yMax] [$lower xMax] [$upper yMin]]
    set flops 0
    set others 0
    foreach inst $cells {
        if {[overlaps [corners [$inst getBBox]] $channel]} {
            if {[[$inst getMaster] getName] in $scan_cells} {
                incr flops
            } else {
                incr others
            }
        }
    }
    puts "info  channel [join $pair /]: $flops registers, $others other cells"
}

# pins by side
set die [$block getDieArea]
foreach {side start end patterns} $pin_plan {
    foreach pattern $patterns {
        set found 0
        foreach bterm [$block getBTerms] {
            if {![string match [string map {[ \\[ ] \\]} $pattern] [$bterm getName]] || [$bterm getSigType] in {POWER GROUND}} {
                continue
            }
            incr found
            set box [$bterm getBBox]
            set placed [expr {[$bterm getFirstPinPlacementStatus] ne "NONE"}]
            switch $side {
                left {set on_side [expr {[$box xMin] == [$die xMin]}]; set along [um [$box yMin]]}
                right {set on_side [expr {[$box xMax] == [$die xMax]}]; set along [um [$box yMin]]}
                top {set on_side [expr {[$box yMax] == [$die yMax]}]; set along [um [$box xMin]]}
                bottom {set on_side [expr {[$box yMin] == [$die yMin]}]; set along [um [$box xMin]]}
            }
            if {!$placed || !$on_side || $along < $start - 1 || $along > $end + 1} {
                fail "pin [$bterm getName] is not on the $side side between $start and $end um"
            }
            foreach bpin [$bterm getBPins] {
                foreach pin_box [$bpin getBoxes] {
                    set layer [[$pin_box getTechLayer] getRoutingLevel]
                    set top [[[ord::get_db_tech] findLayer $max_routing_layer] getRoutingLevel]
                    if {$layer > $top} {
                        fail "pin [$bterm getName] is on [[$pin_box getTechLayer] getName], above $max_routing_layer"
                    }
                }
            }
        }
        if {!$found} {
            fail "no port matches $pattern"
        }
    }
}
section "pin sides checked"

# routing layers: signal wires up to the top layer, and nothing but it over a macro
set top_level [[[ord::get_db_tech] findLayer $max_routing_layer] getRoutingLevel]
set high_wires 0
set shapes [odb::dbWireShapeItr]
set shape [odb::dbShape]
foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} {
        continue
    }
    set wire [$net getWire]
    if {$wire eq "NULL"} {
        continue
    }
    $shapes begin $wire
    while {[$shapes next $shape]} {
        if {[$shape isVia]} {
            continue
        }
        set layer [$shape getTechLayer]
        if {$layer ne "NULL" && [$layer getRoutingLevel] > $top_level} {
            incr high_wires
        }
    }
}
if {$high_wires} {
    fail "$high_wires signal wire shapes above $max_routing_layer"
}
# a gap between obstructions over a macro must lie on one of its own supply pins
set clearance [dbu [expr {$macro_obstruction_clearance + 0.01}]]
foreach inst [macro_instances] {
    set box [$inst getBBox]
    foreach layer_name $macro_obstruction_layers {
        set strips {}
        foreach obstruction [$block getObstructions] {
            set obstruction_box [$obstruction getBBox]
            if {[[$obstruction_box getTechLayer] getName] eq $layer_name && [overlaps [corners $obstruction_box] [corners $box]]} {
                lappend strips [list [$obstruction_box xMin] [$obstruction_box xMax]]
            }
        }
        set pins {}
        foreach mterm [[$inst getMaster] getMTerms] {
            if {[$mterm getSigType] ni {POWER GROUND}} {
                continue
            }
            foreach mpin [$mterm getMPins] {
                foreach geometry [$mpin getGeometry] {
                    if {[[$geometry getTechLayer] getName] eq $layer_name} {
                        set pin_box [$geometry getBox]
                        [$inst getTransform] apply $pin_box
                        lappend pins [list [$pin_box xMin] [$pin_box xMax]]
                    }
                }
            }
        }
        set x [$box xMin]
        set open 0
        foreach strip [concat [lsort -integer -index 0 $strips] [list [list [$box xMax] [$box xMax]]]] {
            lassign $strip strip_start strip_end
            if {$strip_start > $x} {
                set on_pin 0
                foreach pin $pins {
                    if {[lindex $pin 0] - $clearance <= $x && [lindex $pin 1] + $clearance >= $strip_start} {
                        set on_pin 1
                    }
                }
                if {!$on_pin} {
                    incr open [expr {$strip_start - $x}]
                }
            }
            set x [expr {max($x, $strip_end)}]
        }
        if {$open > 0} {
            fail [format "%s: %.1f um of its width is open on %s" [$inst getName] [um $open] $layer_name]
        }
    }
}
section "routing layers checked up to $max_routing_layer"

# scan chains, traced from each scan input through the scan data pins
proc falling_edge {inst} {
    set net [[$inst findITerm CLK] getNet]
    set inverted 0
    while {$net ne "NULL"} {
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} {
            break
        }
        set master_name [[[$driver getInst] getMaster] getName]
        if {![string match sg13g2_inv_* $master_name] && ![string match sg13g2_buf_* $master_name]} {
            break
        }
        if {[string match sg13g2_inv_* $master_name]} {
            set inverted [expr {!$inverted}]
        }
        set net [[[$driver getInst] findITerm A] getNet]
    }
    return $inverted
}

# the next scan cell behind a net, through buffers, inverters and hold delay cells that repair may have put in
proc through_buffer {iterm} {
    set inst [$iterm getInst]
    if {![$iterm isInputSignal] || ![regexp {^sg13g2_(buf|inv|dlygate)} [[$inst getMaster] getName]]} {
        return ""
    }
    foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
            return [$output getNet]
        }
    }
    return ""
}

proc next_scan_cell {net} {
    set pending [list $net]
    while {[llength $pending]} {
        set pending [lassign $pending net]
        foreach iterm [$net getITerms] {
            set inst [$iterm getInst]
            set pin [[$iterm getMTerm] getName]
            if {$pin eq "SCD" && [[$inst getMaster] getName] in $::scan_cells} {
                return $inst
            }
            set buffered [through_buffer $iterm]
            if {$buffered ne ""} {
                lappend pending $buffered
            }
        }
    }
    return ""
}

# a chain ends on the output register of its scan output port
proc reaches_port {net port_name} {
    set pending [list $net]
    while {[llength $pending]} {
        set pending [lassign $pending net]
        foreach bterm [$net getBTerms] {
            if {[$bterm getName] eq $port_name} {
                return 1
            }
        }
        foreach iterm [$net getITerms] {
            set buffered [through_buffer $iterm]
            if {$buffered ne ""} {
                lappend pending $buffered
            }
        }
    }
    return 0
}

set scan_total 0
foreach inst $cells {
    if {[[$inst getMaster] getName] in $scan_cells && ![is_spare $inst]} {
        incr scan_total
    }
}
set lengths {}
set stitched 0
for {set chain 0} {$chain < $scan_chain_count} {incr chain} {
    set port [$block findBTerm [lindex $scan_in_ports $chain]]
    if {$port eq "NULL" || [$port getNet] eq "NULL"} {
        fail "scan input [lindex $scan_in_ports $chain] is missing"
        lappend lengths 0
        continue
    }
    set net [$port getNet]
    set length 0
    set seen_rising 0
    set last ""
    while {[set inst [next_scan_cell $net]] ne ""} {
        if {[falling_edge $inst]} {
            if {$seen_rising} {
                fail "chain $chain: falling-edge flop [$inst getName] behind a rising-edge one"
            }
        } else {
            set seen_rising 1
        }
        incr length
        set last $inst
        set net [[$inst findITerm Q] getNet]
        if {$net eq "NULL" || $length > $scan_total} {
            break
        }
    }
    if {$last ne "" && [string match $synchronizer_first_stages [$last getName]]} {
        fail "chain $chain ends on the synchronizer stage [$last getName]"
    }
    if {$last ne "" && ![reaches_port $net [lindex $scan_out_ports $chain]]} {
        fail "chain $chain does not end at [lindex $scan_out_ports $chain]"
    }
    lappend lengths $length
    incr stitched $length
}
set longest [tcl::mathfunc::max {*}$lengths]
set shortest [tcl::mathfunc::min {*}$lengths]
set spread [expr {$longest ? double($longest - $shortest) / $longest : 1.0}]
set summary [format "%d chains of %s flops, spread %.1f%%, %d of %d scan cells stitched" \
    [llength $lengths] [join $lengths /] [expr {100 * $spread}] $stitched $scan_total]
if {$spread > $scan_length_tolerance || $stitched != $scan_total || $longest == 0} {
    fail $summary
} else {
    pass $summary
}

# spares
set section_start $failures

proc group_of {inst} {
    if {[regexp [format {^(%s_[a-z]+_[0-9]+)_} $::spare_prefix] [$inst getName] -> group]} {
        return $group
    }
    return ""
}

proc centre {box} {
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc tie_driver {net} {
    if {$net eq "NULL" || [llength [$net getBTerms]]} {
        return ""
    }
    set drivers {}
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            lappend drivers [$iterm getInst]
        }
    }
    if {[llength $drivers] != 1 || [[[lindex $drivers 0] getMaster] getName] ni {sg13g2_tielo sg13g2_tiehi}} {
        return ""
    }
    return [lindex $drivers 0]
}

set groups [dict create]
set spare_area 0.0
foreach inst $cells {
    set group [group_of $inst]
    if {$group ne ""} {
        dict lappend groups $group $inst
        set spare_area [expr {$spare_area + [um [[$inst getMaster] getWidth]] * [um [[$inst getMaster] getHeight]]}]
    }
}
set group_count [dict size $groups]
if {$group_count != $spare_group_count} {
    fail "spares: $group_count groups, planned $spare_group_count"
}
puts [format "info  spares: %d groups, %.0f um2 with their ties, %.2f%% of the core" \
    $group_count $spare_area [expr {100.0 * $spare_area / ($core_w * $core_h)}]]

set spare_channels {}
foreach pair $pin_channels {
    set lower [[find_macro [lindex $pair 0]] getBBox]
    set upper [[find_macro [lindex $pair 1]] getBBox]
    lappend spare_channels [list [$lower xMin] [$lower yMax] [$lower xMax] [$upper yMin]]
}
set group_centres {}
dict for {group members} $groups {
    set mix [dict create]
    set ties {}
    set x_min inf
    set y_min inf
    set x_max -inf
    set y_max -inf
    foreach inst $members {
        set master_name [[$inst getMaster] getName]
        set box [$inst getBBox]
        set x_min [expr {min($x_min, [$box xMin])}]
        set y_min [expr {min($y_min, [$box yMin])}]
        set x_max [expr {max($x_max, [$box xMax])}]
        set y_max [expr {max($y_max, [$box yMax])}]
        if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
            fail "spares: [$inst getName] is [$inst getPlacementStatus], not fixed"
        }
        if {$master_name in {sg13g2_tielo sg13g2_tiehi}} {
            lappend ties $inst
            continue
        }
        dict incr mix $master_name

        # inputs on a tie of the group, outputs free
        foreach iterm [$inst getITerms] {
            set pin [[$iterm getMTerm] getName]
            if {$pin eq "SCD" && [$iterm getNet] ne "NULL"} {
                foreach other [[$iterm getNet] getITerms] {
                    if {[$other isOutputSignal] && [[[$other getInst] getMaster] getName] in $scan_cells} {
                        fail "spares: [$inst getName] is on a scan chain"
                    }
                }
            }
            if {[$iterm isInputSignal]} {
                set tie [tie_driver [$iterm getNet]]
                if {$tie eq "" || [group_of $tie] ne $group} {
                    fail "spares: [$inst getName]/$pin is not on a tie of its group"
                } elseif {$pin eq "RESET_B" && [[$tie getMaster] getName] ne "sg13g2_tiehi"} {
                    fail "spares: [$inst getName]/RESET_B is held in reset"
                }
            } elseif {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
                set net [$iterm getNet]
                if {[llength [$net getITerms]] > 1 || [llength [$net getBTerms]]} {
                    fail "spares: [$inst getName]/$pin drives a load"
                }
            }
        }
    }
    foreach {master_name count} $spare_mix {
        set found [expr {[dict exists $mix $master_name] ? [dict get $mix $master_name] : 0}]
        if {$found != $count} {
            fail "spares: $group has $found $master_name, planned $count"
        }
    }
    foreach master_name [dict keys $mix] {
        if {![dict exists $spare_mix $master_name]} {
            fail "spares: $group has [dict get $mix $master_name] $master_name, not in the plan"
        }
    }
    foreach tie $ties {
        set net [[$tie findITerm [expr {[[$tie getMaster] getName] eq "sg13g2_tielo" ? "L_LO" : "L_HI"}]] getNet]
        set loads [expr {$net eq "NULL" ? 0 : [llength [$net getITerms]] - 1}]
        if {$loads > $spare_tie_fanout} {
            fail "spares: [$tie getName] holds $loads pins, more than $spare_tie_fanout"
        }
        if {$net ne "NULL"} {
            foreach iterm [$net getITerms] {
                if {![$iterm isOutputSignal] && [group_of [$iterm getInst]] ne $group} {
                    fail "spares: [$tie getName] also holds [[$iterm getInst] getName]"
                }
            }
        }
    }
    set box [list $x_min $y_min $x_max $y_max]
    foreach channel $spare_channels {
        if {[overlaps $box $channel]} {
            fail "spares: $group lies in a pin channel"
        }
    }
    lappend group_centres [list [expr {($x_min + $x_max) / 2}] [expr {($y_min + $y_max) / 2}]]
}
section "spares: mix, ties, free outputs and places of $group_count groups checked"

# every unit's registers and every cell within reach of a group
proc reach {point} {
    set best inf
    foreach centre $::group_centres {
        set best [expr {min($best, abs([lindex $point 0] - [lindex $centre 0]) + abs([lindex $point 1] - [lindex $centre 1]))}]
    }
    return $best
}
foreach {unit pattern} $spare_units {
    set farthest 0
    set registers 0
    foreach inst $cells {
        if {[[$inst getMaster] getName] in $scan_cells && ![is_spare $inst] && [string match $pattern [$inst getName]]} {
            set farthest [expr {max($farthest, [reach [centre [$inst getBBox]]])}]
            incr registers
        }
    }
    set summary [format "spares: %d registers of %s within %.0f um of a group, planned %.0f um" \
        $registers $unit [um $farthest] $spare_unit_distance]
    if {!$registers || $farthest > [dbu $spare_unit_distance]} {
        fail $summary
    } else {
        puts "info  $summary"
    }
}
set farthest 0
foreach inst $cells {
    if {![is_spare $inst]} {
        set farthest [expr {max($farthest, [reach [centre [$inst getBBox]]])}]
    }
}
set summary [format "spares: every cell within %.0f um of a group, planned %.0f um" [um $farthest] $spare_cover_distance]
if {!$group_count || $farthest > [dbu $spare_cover_distance]} {
    fail $summary
} else {
    puts "info  $summary"
}
section "spares: reach of the groups checked"

# revision ties: each bit's low tie holds one pin, and its high tie stands beside it, free
set bits 0
foreach inst $cells {
    if {![regexp {u_metal_revision\.g_bit\\?\[(\d+)\\?\]\.u_low$} [$inst getName] -> bit]} {
        continue
    }
    incr bits
    set high [$block findInst [string map {u_low u_high} [$inst getName]]]
    set net [[$inst findITerm L_LO] getNet]
    if {$net eq "NULL" || [llength [$net getITerms]] != 2 || [llength [$net getBTerms]]} {
        fail "revision bit $bit: its low tie does not hold exactly one pin"
    }
    if {$high eq "NULL"} {
        fail "revision bit $bit has no high tie"
        continue
    }
    set high_net [[$high findITerm L_HI] getNet]
    if {$high_net ne "NULL" && [llength [$high_net getITerms]] > 1} {
        fail "revision bit $bit: its high tie drives a load"
    }
    set low_box [$inst getBBox]
    set high_box [$high getBBox]
    if {[$low_box yMin] != [$high_box yMin] || ([$low_box xMax] != [$high_box xMin] && [$high_box xMax] != [$low_box xMin])} {
        fail "revision bit $bit: its ties do not abut in one row"
    }
    foreach tie [list $inst $high] {
        if {[$tie getPlacementStatus] ni {FIRM LOCKED COVER}} {
            fail "revision bit $bit: [$tie getName] is not fixed"
        }
    }
}
if {$bits != $revision_bits} {
    fail "revision ties: $bits bits, planned $revision_bits"
}
section "revision ties of $bits bits checked"

if {$failures} {
    puts "floorplan check: $failures failures"
    exit 1
}
puts "floorplan check: passed"
