source flow/settings.tcl
source flow/load.tcl

read_libraries
read_verilog [file join $build_dir 1_synth.v]
link_design $design_top
read_constraints

# core, which is the whole outline of the partition
initialize_floorplan -site $site_name \
    -die_area [list 0 0 $core_width $core_height] \
    -core_area [list 0 0 $core_width $core_height]

# tracks on the cells' own grid
make_tracks Metal1 -x_offset 0 -x_pitch 0.48 -y_offset 0 -y_pitch 0.42
make_tracks Metal2 -x_offset 0 -x_pitch 0.48 -y_offset 0 -y_pitch 0.42
make_tracks Metal3 -x_offset 0 -x_pitch 0.48 -y_offset 0 -y_pitch 0.42
make_tracks Metal4 -x_offset 0 -x_pitch 0.48 -y_offset 0 -y_pitch 0.42
make_tracks Metal5 -x_offset 0 -x_pitch 0.48 -y_offset 0 -y_pitch 0.42
make_tracks TopMetal1 -x_offset 1.64 -x_pitch 3.28 -y_offset 1.64 -y_pitch 3.28
make_tracks TopMetal2 -x_offset 2.0 -x_pitch 4.0 -y_offset 2.0 -y_pitch 4.0

# macros on the site and row grid
set block [ord::get_db_block]
foreach {name x y orient west south east north} $macro_plan {
    set inst [find_macro $name]
    set master [$inst getMaster]
    set height [um [$master getHeight]]
    if {$y eq "north"} {
        set y [expr {floor(($core_height - $height) / $row_height) * $row_height}]
    } else {
        set y [expr {round($y / $row_height) * $row_height}]
    }
    set x [expr {round($x / $site_width) * $site_width}]
    place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orient
    $inst setPlacementStatus FIRM
}

# rows stop at the narrowest halo; the wider ones are placement blockages
set narrowest_halo [tcl::mathfunc::min {*}[lmap {name x y orient west south east north} $macro_plan {expr {min($west, $south, $east)}}]]
cut_rows -halo_width_x $narrowest_halo -halo_width_y $narrowest_halo

# halos as hard placement blockages
foreach {name x y orient west south east north} $macro_plan {
    set box [[find_macro $name] getBBox]
    odb::dbBlockage_create $block \
        [expr {[$box xMin] - [dbu $west]}] [expr {[$box yMin] - [dbu $south]}] \
        [expr {[$box xMax] + [dbu $east]}] [expr {[$box yMax] + [dbu $north]}]
}

# pin channels: partial blockages leave room for the wrapper registers only
foreach pair $pin_channels {
    set lower [[find_macro [lindex $pair 0]] getBBox]
    set upper [[find_macro [lindex $pair 1]] getBBox]
    set blockage [odb::dbBlockage_create $block \
        [$lower xMin] [$lower yMax] [$lower xMax] [$upper yMin]]
    $blockage setMaxDensity $channel_max_density
}

# only Metal5 may cross a macro: close the gaps between its supply pins
foreach inst [macro_instances] {
    set box [$inst getBBox]
    set clearance [dbu $macro_obstruction_clearance]
    foreach layer_name $macro_obstruction_layers {
        set layer [[ord::get_db_tech] findLayer $layer_name]
        set openings {}
        foreach mterm [[$inst getMaster] getMTerms] {
            if {[$mterm getSigType] ni {POWER GROUND}} {
                continue
            }
            foreach mpin [$mterm getMPins] {
                foreach geometry [$mpin getGeometry] {
                    if {[[$geometry getTechLayer] getName] ne $layer_name} {
                        continue
                    }
                    set pin_box [$geometry getBox]
                    [$inst getTransform] apply $pin_box
                    lappend openings [list [expr {[$pin_box xMin] - $clearance}] [expr {[$pin_box xMax] + $clearance}]]
                }
            }
        }
        set x [$box xMin]
        foreach opening [lsort -integer -index 0 $openings] {
            lassign $opening opening_start opening_end
            if {$opening_start > $x} {
                odb::dbObstruction_create $block $layer $x [$box yMin] $opening_start [$box yMax]
            }
            set x [expr {max($x, $opening_end)}]
        }
        if {$x < [$box xMax]} {
            odb::dbObstruction_create $block $layer $x [$box yMin] [$box xMax] [$box yMax]
        }
    }
}

# pins in the order of the plan, evenly between its ends on the tracks of their layer, each 1 um deep inside the edge
foreach {side start end patterns} $pin_plan {
    set names {}
    foreach pattern $patterns {
        foreach name [lsort -dictionary [lmap port [get_ports $pattern] {get_full_name $port}]] {
            if {$name ni $names} {
                lappend names $name
            }
        }
    }
    set step [expr {($end - $start) / max(1, [llength $names] - 1)}]
    set track_pitch [expr {$side in {left right} ? 0.42 : 0.48}]
    set index 0
    foreach name $names {
        set position [expr {round(($start + $index * $step) / $track_pitch) * $track_pitch}]
        switch $side {
            left {
                place_pin -pin_name $name -layer $pin_layer_horizontal -location [list 0.5 $position] -pin_size {1.0 0.3}
            }
            right {
                place_pin -pin_name $name -layer $pin_layer_horizontal -location [list [expr {$core_width - 0.5}] $position] -pin_size {1.0 0.3}
            }
            top {
                place_pin -pin_name $name -layer $pin_layer_vertical -location [list $position [expr {$core_height - 0.5}]] -pin_size {0.3 1.0}
            }
            bottom {
                place_pin -pin_name $name -layer $pin_layer_vertical -location [list $position 0.5] -pin_size {0.3 1.0}
            }
        }
        incr index
    }
}

set_routing_layers -signal $min_routing_layer-$max_routing_layer

report_design_area
save_stage 2_floorplan
