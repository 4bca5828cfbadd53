source flow/settings.tcl
source flow/load.tcl

load_stage 5_place_global

set block [ord::get_db_block]

proc port_net {name} {
    set net [[[ord::get_db_block] findBTerm $name] getNet]
    if {$net eq "NULL"} {
        error "port $name has no net"
    }
    return $net
}

proc center {inst} {
    set box [$inst getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# a flop is clocked on the falling edge when an odd number of inverters lies between it and the clock root
proc falling_edge {inst} {
    set net [[$inst findITerm CLK] getNet]
    set inverted 0
    while {$net ne "NULL"} {
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} {
            break
        }
        set master [[$driver getInst] getMaster]
        if {![string match sg13g2_inv_* [$master getName]] && ![string match sg13g2_buf_* [$master getName]]} {
            break
        }
        if {[string match sg13g2_inv_* [$master getName]]} {
            set inverted [expr {!$inverted}]
        }
        set net [[[$driver getInst] findITerm A] getNet]
    }
    return $inverted
}

# The functional constraints bound the hops between the core clock and each of
# the ADC and SPI clocks, and the clocks generated from the core clock are timed
# with it. A scan hop between other clocks would be timed at their closest edges.
proc clock_of {inst} {
    set pin [get_pins -quiet "[$inst getName]/CLK"]
    set clocks [lmap clock [get_property $pin clocks] {get_name $clock}]
    if {[llength $clocks] != 1} {
        error "[$inst getName] has the clocks {$clocks}"
    }
    set clock [lindex $clocks 0]
    if {$clock in $::core_clock_family} {
        return clk_core
    }
    return $clock
}

proc related_clocks {from to} {
    set pair [list [clock_of $from] [clock_of $to]]
    return [expr {[lindex $pair 0] eq [lindex $pair 1] || "clk_core" in $pair}]
}

# the flop that drives a port, through buffers that placement may have put in
proc port_driver {name} {
    set net [port_net $name]
    while {1} {
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} {
            error "port $name has no driver"
        }
        set inst [$driver getInst]
        if {[[$inst getMaster] getName] in $::scan_cells} {
            return $inst
        }
        if {![string match sg13g2_buf_* [[$inst getMaster] getName]]} {
            error "port $name is driven by [$inst getName], not by a flop"
        }
        set net [[$inst findITerm A] getNet]
    }
}

proc output_net {inst name} {
    set pin [$inst findITerm Q]
    set net [$pin getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create [ord::get_db_block] $name]
        $pin connect $net
    }
    return $net
}

proc connect_scan_data {inst net} {
    set pin [$inst findITerm SCD]
    $pin disconnect
    $pin connect $net
}

# each chain ends on the output register of its scan output port
set chain_ends {}
foreach port $scan_out_ports {
    lappend chain_ends [port_driver $port]
}

# the other scan flops, sorted by height
set flops {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] in $scan_cells && $inst ni $chain_ends} {
        lassign [center $inst] x y
        lappend flops [list $inst $x $y [falling_edge $inst]]
    }
}
set flops [lsort -integer -index 2 $flops]
set total [llength $flops]

# chains in the order of their scan inputs, south to north
set chain_ports {}
for {set chain 0} {$chain < $scan_chain_count} {incr chain} {
    set bterm [$block findBTerm [lindex $scan_in_ports $chain]]
    set box [$bterm getBBox]
    lappend chain_ports [list $chain [$box yMin]]
}
set chain_order [lmap entry [lsort -integer -index 1 $chain_ports] {lindex $entry 0}]

# each chain takes one band of equal count, falling-edge flops first, then columns west to east
set column_width [dbu $scan_column_width]
set start 0
for {set band 0} {$band < $scan_chain_count} {incr band} {
    set chain [lindex $chain_order $band]
    set length [expr {$total / $scan_chain_count + ($band < $total % $scan_chain_count ? 1 : 0)}]
    set members [lrange $flops $start [expr {$start + $length - 1}]]
    incr start $length

    set falling {}
    set ordered {}
    foreach member $members {
        lassign $member inst x y edge
        set column [expr {$x / $column_width}]
        set key [expr {$column % 2 ? -$y : $y}]
        if {$edge} {
            lappend falling [list $inst $x]
        } else {
            lappend ordered [list $inst $column $key]
        }
    }
    set ordered [lsort -integer -index 2 $ordered]
    set ordered [lsort -integer -index 1 $ordered]
    set sequence [concat \
        [lmap entry [lsort -integer -index 1 $falling] {lindex $entry 0}] \
        [lmap entry $ordered {lindex $entry 0}]]

    lappend sequence [lindex $chain_ends $chain]

    # a hop between unrelated clocks gets a core flop between its ends
    set moves 0
    for {set position 0} {$position < [llength $sequence] - 1} {incr position} {
        set from [lindex $sequence $position]
        set to [lindex $sequence [expr {$position + 1}]]
        if {[related_clocks $from $to]} {
            continue
        }
        set best ""
        set best_distance inf
        lassign [center $from] x y
        for {set candidate 1} {$candidate < [llength $sequence] - 1} {incr candidate} {
            set inst [lindex $sequence $candidate]
            if {abs($candidate - $position) < 2 || [clock_of $inst] ne "clk_core" || [falling_edge $inst]
                || ![related_clocks [lindex $sequence [expr {$candidate - 1}]] [lindex $sequence [expr {$candidate + 1}]]]} {
                continue
            }
            lassign [center $inst] cx cy
            set distance [expr {abs($cx - $x) + abs($cy - $y)}]
            if {$distance < $best_distance} {
                set best $candidate
                set best_distance $distance
            }
        }
        if {$best eq ""} {
            error "chain $chain: no core flop to put between [$from getName] and [$to getName]"
        }
        set inst [lindex $sequence $best]
        set sequence [lreplace $sequence $best $best]
        if {$best < $position} {
            incr position -1
        }
        set sequence [linsert $sequence [expr {$position + 1}] $inst]
        incr moves
    }

    # stitch
    set previous_net [port_net [lindex $scan_in_ports $chain]]
    set position 0
    foreach inst $sequence {
        connect_scan_data $inst $previous_net
        set previous_net [output_net $inst "scan_chain${chain}_$position"]
        incr position
    }

    puts "scan chain $chain: [llength $sequence] flops, [llength $falling] on the falling edge, $moves moved between unrelated clocks, from [lindex $scan_in_ports $chain] to [lindex $scan_out_ports $chain]"
}

report_stage 6_scan_stitch
save_stage 6_scan_stitch
