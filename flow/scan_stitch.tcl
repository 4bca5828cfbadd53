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

    # stitch
    set previous_net [port_net [lindex $scan_in_ports $chain]]
    set position 0
    foreach inst $sequence {
        connect_scan_data $inst $previous_net
        set previous_net [output_net $inst "scan_chain${chain}_$position"]
        incr position
    }

    puts "scan chain $chain: [llength $sequence] flops, [llength $falling] on the falling edge, from [lindex $scan_in_ports $chain] to [lindex $scan_out_ports $chain]"
}

report_stage 6_scan_stitch
save_stage 6_scan_stitch
