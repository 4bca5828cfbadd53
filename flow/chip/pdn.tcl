source flow/chip/settings.tcl
source flow/chip/load.tcl

load_chip_stage 2_floorplan

set_voltage_domain -name CORE -power VDD -ground VSS

# core grid: ring fed by the supply pads, straps over the partition
define_pdn_grid -name core -voltage_domains CORE
add_pdn_ring -grid core -layers $ring_layers -widths $ring_width -spacings $ring_spacing \
    -core_offsets $ring_core_offset
add_pdn_stripe -grid core -layer Metal1 -width $rail_width -followpins -extend_to_core_ring
add_pdn_stripe -grid core -layer $strap_layer -width $strap_width \
    -pitch $strap_pitch -offset $strap_offset -extend_to_core_ring
# the top's rails reach up to the ring's TopMetal1 sides
add_pdn_connect -grid core -layers [list Metal1 $partition_supply_layer]
add_pdn_connect -grid core -layers [list $partition_supply_layer $strap_layer]

# the partition's TopMetal1 supply pins meet the TopMetal2 straps; no wires of its own
define_pdn_grid -name partition -voltage_domains CORE -macro -instances $partition_inst
add_pdn_connect -grid partition -layers [list $partition_supply_layer $strap_layer]

pdngen

# feeds from each core supply pad to its ring
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu_per_um [$block getDbUnitsPerMicron]
set top_via [$tech findVia $feed_via]
set via_half [expr {round($feed_via_size / 2 * $dbu_per_um)}]
set via_pitch [expr {round($feed_via_pitch * $dbu_per_um)}]

# vias that pdngen has already put between the ring, the straps and the feeds
proc top_via_boxes {nets} {
    set boxes {}
    foreach net $nets {
        foreach swire [$net getSWires] {
            foreach sbox [$swire getWires] {
                if {[$sbox isVia] && [string match via6_7* [[$sbox getBlockVia] getName]]} {
                    lappend boxes [list [$sbox xMin] [$sbox yMin] [$sbox xMax] [$sbox yMax]]
                }
            }
        }
    }
    return $boxes
}

proc via_array {swire via box keep_out} {
    set x_start [expr {[$box xMin] + $::via_half}]
    set y_start [expr {[$box yMin] + $::via_half}]
    set count 0
    for {set x $x_start} {$x + $::via_half <= [$box xMax]} {incr x $::via_pitch} {
        for {set y $y_start} {$y + $::via_half <= [$box yMax]} {incr y $::via_pitch} {
            set clear 1
            foreach other $keep_out {
                lassign $other x1 y1 x2 y2
                if {$x + $::via_pitch > $x1 && $x - $::via_pitch < $x2 && $y + $::via_pitch > $y1 && $y - $::via_pitch < $y2} {
                    set clear 0
                    break
                }
            }
            if {$clear} {
                odb::dbSBox_create $swire $via $x $y STRIPE
                incr count
            }
        }
    }
    return $count
}

# wires of a net on a layer, as boxes
proc net_boxes {net layer_name} {
    set boxes {}
    foreach swire [$net getSWires] {
        foreach sbox [$swire getWires] {
            if {![$sbox isVia] && [[$sbox getTechLayer] getName] eq $layer_name} {
                lappend boxes $sbox
            }
        }
    }
    return $boxes
}

# widest span of [low, high] that keeps clear of the given intervals
proc free_span {low high blocked} {
    set best {}
    set start $low
    foreach interval [concat [lsort -integer -index 0 $blocked] [list [list $high $high]]] {
        lassign $interval blocked_low blocked_high
        set end [expr {min($blocked_low, $high)}]
        if {$end > $start && (![llength $best] || $end - $start > [lindex $best 1] - [lindex $best 0])} {
            set best [list $start $end]
        }
        set start [expr {max($start, $blocked_high)}]
        if {$start >= $high} {
            break
        }
    }
    return $best
}

set existing_vias [top_via_boxes [list [$block findNet VDD] [$block findNet VSS]]]
set clearance [expr {round($feed_clearance * $dbu_per_um)}]
set edge_margin [expr {round($feed_edge_margin * $dbu_per_um)}]
set finger_width [expr {round($feed_finger_width * $dbu_per_um)}]
set finger_gap [expr {round($feed_finger_gap * $dbu_per_um)}]
set grid [expr {round(0.01 * $dbu_per_um)}]
foreach {side first_lead pads} $pad_plan {
    set vertical_side [expr {$side in {west east}}]
    set ring_layer [expr {$vertical_side ? $partition_supply_layer : $strap_layer}]
    foreach pad_name $pads {
        if {![regexp {^u_pad_(vdd|vss)_} $pad_name -> supply]} {
            continue
        }
        set net [$block findNet [string toupper $supply]]
        set other_net [$block findNet [expr {$supply eq "vdd" ? "VSS" : "VDD"}]]
        set pad [$block findInst $pad_name]
        set pad_box [$pad getBBox]

        # the supply's own pin on the pad's inner half: TopMetal2 for vdd, the TopMetal1 rail for vss
        set pin_layer [expr {$supply eq "vdd" ? $strap_layer : $partition_supply_layer}]
        set pin_box {}
        foreach mpin [[[$pad getMaster] findMTerm $supply] getMPins] {
            foreach geometry [$mpin getGeometry] {
                if {[[$geometry getTechLayer] getName] eq $pin_layer && [$geometry yMin] > 100 * $dbu_per_um} {
                    set pin_box [$geometry getBox]
                    [$pad getTransform] apply $pin_box
                }
            }
        }

        # nearest ring side of the supply
        set ring_box {}
        foreach sbox [net_boxes $net $ring_layer] {
            set upright [expr {[$sbox getDY] > [$sbox getDX]}]
            if {[$sbox getWireShapeType] ne "RING" || $upright != $vertical_side} {
                continue
            }
            set distance [switch $side {
                west {expr {[$sbox xMin]}}
                east {expr {-[$sbox xMax]}}
                south {expr {[$sbox yMin]}}
                north {expr {-[$sbox yMax]}}
            }]
            if {![llength $ring_box] || $distance < [lindex $ring_box 0]} {
                set ring_box [list $distance $sbox]
            }
        }
        set ring_box [lindex $ring_box 1]

        # vss crosses the vdd ring, so on the north and south sides it runs on TopMetal1 under it
        set feed_layer [expr {(!$vertical_side && $supply eq "vss") ? $partition_supply_layer : $strap_layer}]

        # span along the feed, from the pin to the far edge of the ring
        switch $side {
            west {set along [list [$pin_box xMin] [$ring_box xMax]]}
            east {set along [list [$ring_box xMin] [$pin_box xMax]]}
            south {set along [list [$pin_box yMin] [$ring_box yMax]]}
            north {set along [list [$ring_box yMin] [$pin_box yMax]]}
        }
        lassign $along along_low along_high

        # across the feed: inside the pad, clear of the other supply on the feed layer
        if {$vertical_side} {
            set across_low [expr {[$pad_box yMin] + $edge_margin}]
            set across_high [expr {[$pad_box yMax] - $edge_margin}]
        } else {
            set across_low [expr {[$pad_box xMin] + $edge_margin}]
            set across_high [expr {[$pad_box xMax] - $edge_margin}]
        }
        set blocked {}
        foreach sbox [net_boxes $other_net $feed_layer] {
            if {$vertical_side} {
                set box_along [list [$sbox xMin] [$sbox xMax]]
                set box_across [list [$sbox yMin] [$sbox yMax]]
            } else {
                set box_along [list [$sbox yMin] [$sbox yMax]]
                set box_across [list [$sbox xMin] [$sbox xMax]]
            }
            if {[lindex $box_along 1] + $clearance > $along_low && [lindex $box_along 0] - $clearance < $along_high} {
                lappend blocked [list [expr {[lindex $box_across 0] - $clearance}] [expr {[lindex $box_across 1] + $clearance}]]
            }
        }
        set span [free_span $across_low $across_high $blocked]
        if {![llength $span] || [lindex $span 1] - [lindex $span 0] < 2 * $via_half} {
            error "no room for the feed of $pad_name"
        }
        lassign $span across_low across_high

        # The top metals need slots above 30 um of width, also where a feed meets
        # the ring, so a wide feed is drawn as fingers no wider than the straps.
        set fingers [expr {int(ceil(double($across_high - $across_low + $finger_gap) / ($finger_width + $finger_gap)))}]
        set finger_pitch [expr {($across_high - $across_low + $finger_gap) / $fingers / $grid * $grid}]
        set swire [odb::dbSWire_create $net ROUTED]
        set layer [$tech findLayer $feed_layer]
        set cuts 0
        for {set finger 0} {$finger < $fingers} {incr finger} {
            set finger_low [expr {$across_low + $finger * $finger_pitch}]
            set finger_high [expr {$finger_low + $finger_pitch - $finger_gap}]
            if {$vertical_side} {
                set feed [odb::dbSBox_create $swire $layer $along_low $finger_low $along_high $finger_high STRIPE]
            } else {
                set feed [odb::dbSBox_create $swire $layer $finger_low $along_low $finger_high $along_high STRIPE]
            }
            foreach {target target_layer} [list $pin_box $pin_layer [$ring_box getBox] $ring_layer] {
                if {$target_layer ne $feed_layer} {
                    set overlap [odb::Rect]
                    [$feed getBox] intersection $target $overlap
                    incr cuts [via_array $swire $top_via $overlap $existing_vias]
                }
            }
        }
        puts "feed $pad_name: $feed_layer, $fingers fingers of [expr {($finger_pitch - $finger_gap) / double($dbu_per_um)}] um, $cuts cuts"
    }
}


check_power_grid -net VDD
check_power_grid -net VSS
save_chip_stage 3_pdn
