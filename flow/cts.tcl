source flow/settings.tcl
source flow/load.tcl

load_scenes 8_place_detail $cts_modes {slow fast}

set block [ord::get_db_block]
set_routing_layers -signal $min_routing_layer-$max_routing_layer

proc pin_center {iterm} {
    set box [$iterm getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc rise_arrival {pin_name} {
    return [get_property [get_pins $pin_name] arrival_max_rise]
}

# macro clock pins leave the core clock net, one net per macro, so that the
# tree builder does not balance them with the registers
set macro_clocks {}
foreach inst [macro_instances] {
    set wrapper [regsub {\.u_macro$} [$inst getName] {}]
    set net [odb::dbNet_create $block "${wrapper}_macro_clk"]
    $net setSigType CLOCK
    set pins {}
    foreach pin_name $sram_clock_pins {
        set iterm [$inst findITerm $pin_name]
        if {$iterm eq "NULL"} {
            continue
        }
        $iterm disconnect
        $iterm connect $net
        lappend pins $iterm
    }
    lappend macro_clocks [list $inst $net $pins "[$inst getName]/[[[lindex $pins 0] getMTerm] getName]"]
}

estimate_parasitics -placement
clock_tree_synthesis -sink_clustering_size $cts_cluster_size -max_skew $cts_max_skew \
    -apply_ndr root_only
report_cts

estimate_parasitics -placement
set_scene func_slow

# each macro's own registers: those that drive its pins and capture its outputs
proc macro_registers {inst} {
    set registers {}
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] in {POWER GROUND CLOCK}} {
            continue
        }
        foreach other [$net getITerms] {
            set other_inst [$other getInst]
            if {[[$other_inst getMaster] getName] in $::scan_cells} {
                lappend registers "[$other_inst getName]/CLK"
            }
        }
    }
    return [lsort -unique $registers]
}

proc mean {values} {
    return [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
}

set register_arrival [mean [lmap pin [get_pins -quiet [all_registers -rise_clock clk_core -clock_pins]] {
    get_property $pin arrival_max_rise
}]]
puts [format "core clock: mean arrival at the registers %.3f ns" $register_arrival]

# tree nets of the core clock with room for one more load, on the rising edge
set half_period [expr {[get_property [get_clocks clk_core] period] / 2}]
set taps {}
foreach inst [$block getInsts] {
    set master_name [[$inst getMaster] getName]
    if {![string match sg13g2_buf_* $master_name] && ![string match sg13g2_inv_* $master_name]} {
        continue
    }
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal]} {
            set output $iterm
        }
    }
    set net [$output getNet]
    if {$net eq "NULL" || [llength [$net getITerms]] > $cts_cluster_size} {
        continue
    }
    set pin [get_pins "[$inst getName]/[[$output getMTerm] getName]"]
    if {"clk_core" ni [lmap clock [get_property $pin clocks] {get_name $clock}]} {
        continue
    }
    set arrival [get_property $pin arrival_max_rise]
    if {$arrival > $half_period} {
        continue
    }
    lappend taps [list $net $arrival {*}[pin_center $output]]
}
puts "core clock: [llength $taps] tree nets with room for a macro clock"

# a chain of buffers from a tree net to a macro's clock net: the first at the
# tap, the last at the macro's pins for a sharp edge there, the others evenly
# between
proc build_chain {name tap tap_x tap_y macro_net pin_x pin_y length} {
    set block [ord::get_db_block]
    set master [[ord::get_db] findMaster $::sram_clock_buffer]
    set buffers {}
    set input_net $tap
    for {set index 0} {$index < $length} {incr index} {
        set buffer [odb::dbInst_create $block $master "${name}_macro_clkbuf$index"]
        set share [expr {$length > 1 ? double($index) / ($length - 1) : 0.0}]
        set x [expr {round($tap_x + ($pin_x - $tap_x) * $share)}]
        set y [expr {round($tap_y + ($pin_y - $tap_y) * $share)}]
        $buffer setLocation $x $y
        $buffer setPlacementStatus PLACED
        [$buffer findITerm A] connect $input_net
        if {$index == $length - 1} {
            [$buffer findITerm X] connect $macro_net
        } else {
            set input_net [odb::dbNet_create $block "${name}_macro_clk$index"]
            $input_net setSigType CLOCK
            [$buffer findITerm X] connect $input_net
        }
        lappend buffers $buffer
    }
    return $buffers
}

proc remove_chain {buffers} {
    foreach buffer [lrange $buffers 0 end-1] {
        set net [[$buffer findITerm X] getNet]
        odb::dbInst_destroy $buffer
        odb::dbNet_destroy $net
    }
    odb::dbInst_destroy [lindex $buffers end]
}

proc macro_hold_slack {inst scene} {
    set name [$inst getName]
    set pins {}
    foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] eq "SIGNAL"} {
            lappend pins "$name/[[$iterm getMTerm] getName]"
        }
    }
    set path [lindex [find_timing_paths -path_delay min -scenes $scene -to [get_pins $pins]] 0]
    return [get_property $path slack]
}

# Each macro's clock net is fed by a chain of buffers from the tree net that
# brings its pins nearest to the target. The chain starts at the tap and
# drives the long way itself, so that the tree net gains one load and no
# wire, and buffers beyond the fewest that the way needs add delay.
proc hang_macro_clock {macro target} {
    global taps
    lassign $macro inst net pins pin_name
    lassign [pin_center [lindex $pins 0]] pin_x pin_y
    set wrapper [regsub {\.u_macro$} [$inst getName] {}]

    # taps by the estimate with the shortest chain, where late costs more than early
    set ranked {}
    foreach tap $taps {
        lassign $tap tap_net tap_arrival tap_x tap_y
        set distance [um [expr {abs($tap_x - $pin_x) + abs($tap_y - $pin_y)}]]
        set shortest 1
        if {$distance > $::sram_clock_near} {
            set shortest [expr {int(ceil($distance / $::sram_clock_segment)) + 1}]
        }
        set lateness [expr {$tap_arrival + $shortest * $::sram_clock_stage_delay - $target}]
        set cost [expr {$lateness > 0 ? $lateness : -$lateness / 4}]
        lappend ranked [list $tap $shortest [expr {$cost + $distance * 1e-4}]]
    }

    # each is timed with the shortest chain, then with the length that the
    # arrival calls for. Of those that give the hold margin at both corners
    # the nearest to the target wins, else the one with the most hold slack.
    set best_score 1e9
    foreach candidate [lrange [lsort -real -index 2 $ranked] 0 $::sram_clock_trials] {
        lassign $candidate tap length
        lassign $tap tap_net tap_arrival tap_x tap_y
        foreach attempt {first second} {
            set chain [build_chain $wrapper $tap_net $tap_x $tap_y $net $pin_x $pin_y $length]
            estimate_parasitics -placement
            set arrival [rise_arrival $pin_name]
            set hold [expr {min([macro_hold_slack $inst func_slow], [macro_hold_slack $inst func_fast])}]
            remove_chain $chain
            set score [expr {abs($arrival - $target)}]
            if {$hold < $::sram_clock_hold_margin} {
                set score [expr {10.0 + $::sram_clock_hold_margin - $hold}]
            }
            if {$score < $best_score} {
                set best_score $score
                set best [list $tap $length]
            }
            set extra [expr {round(($target - $arrival) / $::sram_clock_stage_delay)}]
            if {$extra <= 0} {
                break
            }
            incr length $extra
        }
    }
    lassign $best tap length
    lassign $tap tap_net tap_arrival tap_x tap_y
    set chain [build_chain $wrapper $tap_net $tap_x $tap_y $net $pin_x $pin_y $length]
    if {[llength [$tap_net getITerms]] > $::cts_cluster_size} {
        set taps [lsearch -all -inline -not -exact -index 0 $taps $tap_net]
    }
    return $chain
}

foreach macro $macro_clocks {
    set inst [lindex $macro 0]
    set local_arrival [mean [lmap pin [macro_registers $inst] {rise_arrival $pin}]]
    dict set targets $inst [expr {$local_arrival - $sram_clock_advance}]
    dict set local_arrivals $inst $local_arrival
    hang_macro_clock $macro [dict get $targets $inst]
}

legalize
check_placement -verbose

estimate_parasitics -placement
foreach macro $macro_clocks {
    lassign $macro inst net pins pin_name
    set arrival [rise_arrival $pin_name]
    set local_arrival [dict get $local_arrivals $inst]
    puts [format "%s: macro clock at %.3f ns, its registers at %.3f ns, %.3f ns ahead, hold %.3f ns slow, %.3f ns fast" \
        [$inst getName] $arrival $local_arrival [expr {$local_arrival - $arrival}] \
        [macro_hold_slack $inst func_slow] [macro_hold_slack $inst func_fast]]
}

set report [file join $build_dir reports 9_cts.rpt]
file mkdir [file dirname $report]
estimate_parasitics -placement
report_design_area > $report
report_clock_latency >> $report
report_scenes $report
report_checks -path_delay max -group_path_count 3 -scenes func_slow -format full_clock_expanded >> $report
report_checks -path_delay min -group_path_count 3 -scenes func_slow -format full_clock_expanded >> $report

save_stage 9_cts
