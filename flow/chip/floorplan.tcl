source flow/chip/settings.tcl
source flow/chip/load.tcl

read_chip_libraries
read_verilog [file join $chip_dir 1_synth.v]
link_design $chip_top

# die from the partition and the ring; rows fill the space inside the pads
set core_edge [expr {$ring_inner + $core_inset}]
initialize_floorplan -site $site_name \
    -die_area [list 0 0 $die_width $die_height] \
    -core_area [list $core_edge $core_edge [expr {$die_width - $core_edge}] [expr {$die_height - $core_edge}]]

make_tracks Metal1 -x_offset 0 -x_pitch 0.48 -y_offset 0 -y_pitch 0.42
make_tracks Metal2 -x_offset 0 -x_pitch 0.48 -y_offset 0 -y_pitch 0.42
make_tracks Metal3 -x_offset 0 -x_pitch 0.48 -y_offset 0 -y_pitch 0.42
make_tracks Metal4 -x_offset 0 -x_pitch 0.48 -y_offset 0 -y_pitch 0.42
make_tracks Metal5 -x_offset 0 -x_pitch 0.48 -y_offset 0 -y_pitch 0.42
make_tracks TopMetal1 -x_offset 1.64 -x_pitch 3.28 -y_offset 1.64 -y_pitch 3.28
make_tracks TopMetal2 -x_offset 2.0 -x_pitch 4.0 -y_offset 2.0 -y_pitch 4.0

# pad ring rows
make_io_sites -horizontal_site $io_site -vertical_site $io_site -corner_site $io_corner_site \
    -offset $ring_offset

# each pad is centred on its lead; leads are spaced evenly between the corners
set block [ord::get_db_block]
set dbu_per_um [$block getDbUnitsPerMicron]
foreach {side first_lead pads} $pad_plan {
    set row IO_[string toupper $side]
    if {$side in {west east}} {
        set side_length [expr {$die_height - 2 * $ring_inner}]
    } else {
        set side_length [expr {$die_width - 2 * $ring_inner}]
    }
    set lead_pitch [expr {$side_length / $leads_per_side}]
    set lead $first_lead
    foreach pad $pads {
        set along [expr {($lead - 0.5) * $lead_pitch}]
        # west and north count down from the far end of the row
        if {$side in {west north}} {
            set along [expr {$side_length - $along}]
        }
        set location [expr {round($ring_inner + $along - $pad_width / 2)}]
        place_pad -row $row -location $location $pad
        incr lead
    }
}

# supplies: the pads' rails join by abutment, the top's cells by rails
add_global_connection -net VDD -pin_pattern {^(vdd|VDD)$} -power
add_global_connection -net VSS -pin_pattern {^(vss|VSS)$} -ground
add_global_connection -net IOVDD -pin_pattern {^iovdd$} -power
add_global_connection -net IOVSS -pin_pattern {^iovss$} -ground
global_connect

place_corners $io_corner
foreach row {IO_NORTH IO_EAST IO_SOUTH IO_WEST} {
    place_io_fill -row $row {*}$io_fillers
}
global_connect
connect_by_abutment

# bond pads sit on the outer edge of each pad, over its pad pin
place_bondpad -bond $bondpad_master -offset [list 5.0 [expr {-$bondpad_size}]] u_pad_*

# place_bondpad leaves a TopMetal2 pin on each bond pad. It is replaced by one Metal5 pin
# from the pad's pin strip 3 um into the bond pad, because the router's checker refuses a
# port with two pins and no signal may lie above Metal5.
set tech [ord::get_db_tech]
set port_layer [$tech findLayer $port_pin_layer]
foreach pad [$block getInsts] {
    set pad_pin [$pad findITerm pad]
    if {![string match u_pad_* [$pad getName]] || $pad_pin eq "NULL" || [$pad_pin getNet] eq "NULL"} {
        continue
    }
    set bterm [lindex [[$pad_pin getNet] getBTerms] 0]
    set strip {}
    foreach mpin [[$pad_pin getMTerm] getMPins] {
        foreach geometry [$mpin getGeometry] {
            if {[[$geometry getTechLayer] getName] eq $port_pin_layer} {
                set strip [$geometry getBox]
                [$pad getTransform] apply $strip
            }
        }
    }
    set bond_box [[$block findInst IO_BOND_[$pad getName]] getBBox]
    set reach [expr {round($port_pin_reach * $dbu_per_um)}]
    set x1 [$strip xMin]
    set y1 [$strip yMin]
    set x2 [$strip xMax]
    set y2 [$strip yMax]
    if {[$bond_box xMax] <= $x1} {
        set x1 [expr {$x1 - $reach}]
    } elseif {[$bond_box xMin] >= $x2} {
        set x2 [expr {$x2 + $reach}]
    } elseif {[$bond_box yMax] <= $y1} {
        set y1 [expr {$y1 - $reach}]
    } else {
        set y2 [expr {$y2 + $reach}]
    }
    foreach old_pin [$bterm getBPins] {
        odb::dbBPin_destroy $old_pin
    }
    set port_pin [odb::dbBPin_create $bterm]
    odb::dbBox_create $port_pin $port_layer $x1 $y1 $x2 $y2
    $port_pin setPlacementStatus FIRM
}
foreach pins {u_pad_vdd_*/vdd u_pad_vss_*/vss u_pad_iovdd_*/iovdd u_pad_iovss_*/iovss} {
    place_io_terminals $pins
}
remove_io_rows

# partition in the middle of the ring
# set directly, since place_macro would move it to put a few of its pins on the top's tracks
set partition [$block findInst $partition_inst]
$partition setOrient R0
$partition setLocation [expr {round($partition_x * $dbu_per_um)}] [expr {round($partition_y * $dbu_per_um)}]
$partition setPlacementStatus FIRM
# The antenna diodes beside the partition's pins have wells on their signal
# nets, and the kit wants 1.8 um of PWell between those and the partition's
# wells (NW.b1), which 2 um of halo did not leave on flipped rows.
cut_rows -halo_width_x 4.0 -halo_width_y 4.0

set_routing_layers -signal $min_routing_layer-$max_routing_layer

report_design_area
save_chip_stage 2_floorplan
