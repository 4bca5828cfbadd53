source flow/settings.tcl
source flow/load.tcl

load_stage 6_scan_stitch

set block [ord::get_db_block]
set db [ord::get_db]
set site [expr {[dbu $site_width]}]
set row [expr {[dbu $row_height]}]
set core [$block getCoreArea]

proc master {name} {
    set found [$::db findMaster $name]
    if {$found eq "NULL"} {
        error "cell $name not found"
    }
    return $found
}

proc output_pin {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal]} {
            return $iterm
        }
    }
    error "[$inst getName] has no output"
}

proc pin_xy {iterm} {
    set box [$iterm getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# a net may not take its driver's name, which Verilog readers refuse
proc tie_with_net {master_name name} {
    set inst [odb::dbInst_create $::block [master $master_name] $name]
    set net [odb::dbNet_create $::block "${name}_net"]
    [output_pin $inst] connect $net
    return [list $inst $net]
}

# shared ties
# Repair gives each few constant pins a tie cell of their own (901 in release 1.2, 6,500 um2).
# Loads are shared here by strips instead, up to the kit's fanout limit, and the nets
# are kept from repair.
set revision_ties [list]
set shared 0
set tie_loads 0
set old_ties [list]
foreach inst [$block getInsts] {
    set master_name [[$inst getMaster] getName]
    if {$master_name ni {sg13g2_tiehi sg13g2_tielo}} {
        continue
    }
    if {[string match *u_metal_revision* [$inst getName]]} {
        lappend revision_ties $inst
        continue
    }
    lappend old_ties $inst
}
set tile [dbu $tie_share_distance]
foreach tie $old_ties {
    set master_name [[$tie getMaster] getName]
    set net [[output_pin $tie] getNet]
    if {$net eq "NULL"} {
        odb::dbInst_destroy $tie
        continue
    }
    set loads [list]
    foreach iterm [$net getITerms] {
        if {[$iterm getInst] ne $tie} {
            lappend loads [concat [pin_xy $iterm] [list $iterm]]
        }
    }
    odb::dbInst_destroy $tie
    odb::dbNet_destroy $net

    # strips of the share distance, walked east and west in turn, cut every fanout
    # limit or share distance
    set strips [dict create]
    foreach load $loads {
        dict lappend strips [expr {[lindex $load 1] / $tile}] $load
    }
    foreach strip [lsort -integer [dict keys $strips]] {
        set walk [lsort -integer -index 0 [dict get $strips $strip]]
        if {$strip % 2} {
            set walk [lreverse $walk]
        }
        set chunks [list]
        set chunk [list]
        foreach load $walk {
            if {[llength $chunk] == $tie_share_fanout
                || ([llength $chunk] && abs([lindex $load 0] - [lindex $chunk 0 0]) > $tile)} {
                lappend chunks $chunk
                set chunk [list]
            }
            lappend chunk $load
        }
        lappend chunks $chunk
        foreach chunk $chunks {
            lassign [tie_with_net $master_name "tie_share_$shared"] inst new_net
            set sum_x 0
            set sum_y 0
            foreach load $chunk {
                lassign $load x y iterm
                $iterm connect $new_net
                incr sum_x $x
                incr sum_y $y
                incr tie_loads
            }
            $inst setLocation [expr {$sum_x / [llength $chunk]}] [expr {$sum_y / [llength $chunk]}]
            $inst setPlacementStatus PLACED
            $new_net setDoNotTouch 1
            incr shared
        }
    }
}
puts "spares: $tie_loads constant pins on $shared shared ties, $tie_share_fanout at most, within $tie_share_distance um"

# keep-outs: macros with their halos, the pin channels and the clock entry
set keepouts [list]
foreach {name x y orient west south east north} $macro_plan {
    set box [[find_macro $name] getBBox]
    lappend keepouts [list [expr {[$box xMin] - [dbu $west]}] [expr {[$box yMin] - [dbu $south]}] \
        [expr {[$box xMax] + [dbu $east]}] [expr {[$box yMax] + [dbu $north]}]]
}
foreach pair $pin_channels {
    set lower [[find_macro [lindex $pair 0]] getBBox]
    set upper [[find_macro [lindex $pair 1]] getBBox]
    lappend keepouts [list [$lower xMin] [$lower yMax] [$lower xMax] [$upper yMin]]
}
foreach clock_port $spare_clock_ports {
    set box [[$block findBTerm $clock_port] getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    lappend keepouts [list [expr {$x - [dbu $spare_clock_clearance]}] [$core yMin] \
        [expr {$x + [dbu $spare_clock_clearance]}] [expr {([$core yMin] + [$core yMax]) / 2}]]
}

proc overlaps {a b} {
    lassign $a ax0 ay0 ax1 ay1
    lassign $b bx0 by0 bx1 by1
    return [expr {$ax0 < $bx1 && $bx0 < $ax1 && $ay0 < $by1 && $by0 < $ay1}]
}

# the free place for a box of w by h nearest to x y, on sites and rows, by Manhattan rings
proc free_place {x y w h} {
    set core $::core
    set step [expr {10 * $::site}]
    for {set distance 0} {$distance < [$core dx] + [$core dy]} {incr distance $step} {
        for {set dy [expr {-$distance}]} {$dy <= $distance} {incr dy $::row} {
            set rest [expr {$distance - abs($dy)}]
            foreach dx [lsort -unique [list $rest [expr {-$rest}]]] {
                set bx [expr {[$core xMin] + (($x + $dx - [$core xMin]) / $::site) * $::site}]
                set by [expr {[$core yMin] + (($y + $dy - [$core yMin]) / $::row) * $::row}]
                if {$bx < [$core xMin] || $by < [$core yMin] || $bx + $w > [$core xMax] || $by + $h > [$core yMax]} {
                    continue
                }
                set box [list $bx $by [expr {$bx + $w}] [expr {$by + $h}]]
                set clear 1
                foreach keepout $::keepouts {
                    if {[overlaps $box $keepout]} {
                        set clear 0
                        break
                    }
                }
                if {$clear} {
                    return [list $bx $by]
                }
            }
        }
    }
    error "no free place near ([um $x], [um $y])"
}

# a row's orientation by its height above the core's bottom
proc row_orient {y} {
    return [expr {(($y - [$::core yMin]) / $::row) % 2 ? "MX" : "R0"}]
}

proc place_fixed {inst x y} {
    $inst setOrient [row_orient $y]
    $inst setLocation $x $y
    $inst setPlacementStatus FIRM
}

# revision ties
# Each bit's high tie stands beside its low tie, so a metal-only change can move the bit.
foreach low $revision_ties {
    if {[[$low getMaster] getName] ne "sg13g2_tielo"} {
        continue
    }
    set high [$block findInst [string map {u_low u_high} [$low getName]]]
    if {$high eq "NULL"} {
        error "[$low getName] has no high tie"
    }
    lassign [$low getLocation] x y
    set w_low [[$low getMaster] getWidth]
    set w_high [[$high getMaster] getWidth]
    lassign [free_place $x $y [expr {$w_low + $w_high}] $row] x y
    place_fixed $low $x $y
    place_fixed $high [expr {$x + $w_low}] $y
    foreach inst [list $low $high] {
        $inst setDoNotTouch 1
        set net [[output_pin $inst] getNet]
        if {$net ne "NULL"} {
            $net setDoNotTouch 1
        }
    }
    lappend keepouts [list $x $y [expr {$x + $w_low + $w_high}] [expr {$y + $row}]]
}
puts "spares: [expr {[llength $revision_ties] / 2}] revision tie pairs placed side by side"

# group sites
# Each unit that is likely to change gets groups until every one of its registers has one
# within the unit distance; the whole standard-cell area is then covered to the cover distance.
proc manhattan {a b} {
    return [expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}]
}

proc nearest {point centres} {
    set best inf
    foreach centre $centres {
        set best [expr {min($best, [manhattan $point $centre])}]
    }
    return $best
}

# the point farthest from every centre, and its distance
proc farthest {points centres} {
    set far_point ""
    set far 0
    foreach point $points {
        set distance [nearest $point $centres]
        if {$distance > $far} {
            set far $distance
            set far_point $point
        }
    }
    return [list $far_point $far]
}

proc cell_centre {inst} {
    set box [$inst getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# groups
# Two rows of cells: the large ones first, then the small ones and the ties. The gates and
# ties are kept from repair and sizing. The flops are not, since the tree builder stops on a
# flop under dont_touch. Their clock pins are tied, so the tree builder has nothing to do with
# them, and with tied inputs and a free output they are on no timing path that repair reads.
proc make_group {group target} {
    global spare_mix spare_tie_fanout scan_cells block row keepouts spare_cells spare_ties

    set cells [list]
    foreach {master_name count} $spare_mix {
        for {set k 0} {$k < $count} {incr k} {
            set short [string map {sg13g2_ ""} $master_name]
            set inst [odb::dbInst_create $block [master $master_name] "${group}_${short}_$k"]
            lappend cells $inst
            lappend spare_cells $inst
        }
    }

    # inputs on the group's own ties
    set low_pins [list]
    set high_pins [list]
    foreach inst $cells {
        foreach iterm [$inst getITerms] {
            if {![$iterm isInputSignal]} {
                continue
            }
            if {[[$iterm getMTerm] getName] eq "RESET_B"} {
                lappend high_pins $iterm
            } else {
                lappend low_pins $iterm
            }
        }
    }
    set ties [list]
    foreach {kind pins} [list lo $low_pins hi $high_pins] {
        for {set first 0} {$first < [llength $pins]} {incr first $spare_tie_fanout} {
            set name "${group}_tie${kind}_[expr {$first / $spare_tie_fanout}]"
            lassign [tie_with_net [expr {$kind eq "lo" ? "sg13g2_tielo" : "sg13g2_tiehi"}] $name] tie net
            foreach iterm [lrange $pins $first [expr {$first + $spare_tie_fanout - 1}]] {
                $iterm connect $net
            }
            $net setDoNotTouch 1
            lappend ties $tie
            incr spare_ties
        }
    }

    # two rows, larger cells below
    set sorted [lsort -command {apply {{a b} {
        expr {[[$b getMaster] getWidth] - [[$a getMaster] getWidth]}
    }}} $cells]
    set total 0
    foreach inst [concat $sorted $ties] {
        incr total [[$inst getMaster] getWidth]
    }
    set rows [list [list] [list]]
    set width_below 0
    foreach inst [concat $sorted $ties] {
        if {$width_below < $total / 2} {
            lset rows 0 [concat [lindex $rows 0] $inst]
            incr width_below [[$inst getMaster] getWidth]
        } else {
            lset rows 1 [concat [lindex $rows 1] $inst]
        }
    }
    set width [expr {max($width_below, $total - $width_below)}]
    lassign $target cx cy
    lassign [free_place [expr {$cx - $width / 2}] [expr {$cy - $row}] $width [expr {2 * $row}]] x y
    foreach row_cells $rows offset {0 1} {
        set at $x
        foreach inst $row_cells {
            place_fixed $inst $at [expr {$y + $offset * $row}]
            incr at [[$inst getMaster] getWidth]
        }
    }
    foreach inst [concat $cells $ties] {
        if {[[$inst getMaster] getName] ni $scan_cells} {
            $inst setDoNotTouch 1
        }
    }
    lappend keepouts [list $x $y [expr {$x + $width}] [expr {$y + 2 * $row}]]
    puts [format "spares: %s at (%.1f, %.1f), %d cells, %d ties" $group [um $x] [um $y] [llength $cells] [llength $ties]]
    return [list [expr {$x + $width / 2}] [expr {$y + $row}]]
}

set spare_cells [list]
set spare_ties 0

# Each unit that is likely to change gets a group at its registers' centre, then one at
# its farthest register until all lie within the unit distance. The rest of the groups go
# to the cells farthest from any group. Distances are taken from the placed groups.
set centres [list]
set group_count 0
foreach {unit pattern} $spare_units {
    set points [list]
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] getName] in $scan_cells && [string match $pattern [$inst getName]]} {
            lappend points [cell_centre $inst]
        }
    }
    if {![llength $points]} {
        error "unit $unit: no register matches $pattern"
    }
    set sum_x 0
    set sum_y 0
    foreach point $points {
        incr sum_x [lindex $point 0]
        incr sum_y [lindex $point 1]
    }
    set target [list [expr {$sum_x / [llength $points]}] [expr {$sum_y / [llength $points]}]]
    set index 0
    while {1} {
        lappend centres [make_group "${spare_prefix}_${unit}_$index" $target]
        incr index
        incr group_count
        lassign [farthest $points $centres] target far
        if {$far <= [dbu [expr {$spare_unit_distance - $spare_placement_allowance}]]} {
            break
        }
    }
}

set points [list]
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock] && ![string match "${spare_prefix}_*" [$inst getName]]} {
        lappend points [cell_centre $inst]
    }
}
# The clock tree, the repair after it and global routing add cells where none
# stand yet, beside the input pins and along the macros' clock chains, so the
# groups cover every row outside the keep-outs.
set step [dbu 40.0]
foreach site_row [$block getRows] {
    set box [$site_row getBBox]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    for {set x [expr {[$box xMin] + $step / 2}]} {$x < [$box xMax]} {incr x $step} {
        set free 1
        foreach keepout $keepouts {
            if {[overlaps [list $x $y [expr {$x + 1}] [expr {$y + 1}]] $keepout]} {
                set free 0
                break
            }
        }
        if {$free} {
            lappend points [list $x $y]
        }
    }
}
set index 0
while {$group_count < $spare_group_count} {
    lassign [farthest $points $centres] target far
    puts [format "spares: farthest cell at (%.1f, %.1f), %.0f um" [um [lindex $target 0]] [um [lindex $target 1]] [um $far]]
    lappend centres [make_group "${spare_prefix}_cover_$index" $target]
    incr index
    incr group_count
}
lassign [farthest $points $centres] target far
if {$far > [dbu [expr {$spare_cover_distance - $spare_placement_allowance}]]} {
    error [format "spares: the cell at (%.1f, %.1f) lies %.0f um from the nearest of %d groups, over %.0f um" [um [lindex $target 0]] [um [lindex $target 1]] [um $far] $group_count $spare_cover_distance]
}
puts [format "spares: every cell within %.0f um of a group" [um $far]]

set area 0.0
foreach inst $spare_cells {
    set area [expr {$area + [um [[$inst getMaster] getWidth]] * [um [[$inst getMaster] getHeight]]}]
}
puts [format "spares: %d groups, %d cells, %d ties, %.0f um2 without the ties" \
    $group_count [llength $spare_cells] $spare_ties $area]

report_design_area
save_stage 6_spares
