set level $::env(POWER_LEVEL)
set mode $::env(POWER_MODE)
set analyses $::env(POWER_ANALYSES)
set out_dir $::env(POWER_DIR)
set rows [open $::env(POWER_ROWS) a]
set supply_volts 1.2

proc row {key value} {
    puts $::rows "$key $value"
    flush $::rows
}

# layout and the typical corner
if {$level eq "fsi_core"} {
    source flow/settings.tcl
    source flow/load.tcl
    set ::clock_tree_built 1
    read_lefs
    foreach lib [corner_libraries typ] {
        read_liberty $lib
    }
    read_def [file join $build_dir final.def]
    read_sdc [mode_sdc $mode]
} else {
    source flow/chip/settings.tcl
    read_lef $::env(TECH_LEF)
    read_lef $::env(STDCELL_LEF)
    read_lef $::env(IO_LEF)
    read_lef $::env(BONDPAD_LEF)
    read_lef $::env(PARTITION_LEF)
    read_liberty $::env(STDCELL_TYP_LIB)
    read_liberty $::env(IO_TYP_LIB)
    read_liberty $::env(PARTITION_TYP_LIB)
    read_liberty $::env(BONDPAD_LIB)
    read_def [file join $chip_dir 4_route.def]
    set ::clock_tree_built 1
    read_sdc sdc/radome_fsi_$mode.sdc
}
if {$::env(POWER_SPEF) ne ""} {
    read_spef $::env(POWER_SPEF)
}

if {"power" in $analyses} {
    # activity of the mode's window
    read_saif -scope $::env(POWER_SCOPE) $::env(POWER_SAIF)
    set pins 0
    set annotated 0
    set origins {}
    foreach inst [get_cells *] {
        foreach pin [get_pins -quiet -of_objects $inst] {
            if {[get_property $pin direction] eq "internal" || [$pin is_pwr_gnd] || [$pin net] eq "NULL"} {
                continue
            }
            incr pins
            set origin [lindex [get_property $pin activity] 2]
            dict incr origins $origin
            if {$origin in {saif clock constant}} {
                incr annotated
            }
        }
    }
    row pins $pins
    row annotated $annotated
    dict for {origin count} $origins {
        row pins_$origin $count
    }

    # power, with the partition's own figure for the mode at the chip
    report_power
    set scene [sta::cmd_scene]
    set total 0.0
    set pads 0.0
    set core 0.0
    foreach inst [get_cells *] {
        set watts [lindex [sta::instance_power $inst $scene] 3]
        set total [expr {$total + $watts}]
        if {[string match sg13g2_IOPad* [get_property $inst ref_name]]} {
            set pads [expr {$pads + $watts}]
        }
        if {$level ne "fsi_core" && [get_full_name $inst] eq $partition_inst} {
            set core $watts
        }
    }
    if {$level eq "fsi_core"} {
        row power_mw [expr {$total * 1000}]
    } else {
        row partition_mw $::env(POWER_PARTITION_MW)
        row pads_mw [expr {$pads * 1000}]
        row partition_view_mw [expr {$core * 1000}]
        row power_mw [expr {$total * 1000 - $core * 1000 + $::env(POWER_PARTITION_MW)}]
    }
}

if {"drop" in $analyses} {
    # Each rail is fed over its own pins, the partition's on TopMetal1 and the
    # chip's at its supply pads.
    file mkdir $out_dir
    if {$level ne "fsi_core"} {
        # The partition's current is its own power in the mode. The pads draw most of
        # theirs from the I/O supply, so, as at sign-off, their current is left out,
        # with that of the top's few cells (under a microwatt).
        foreach inst [get_cells *] {
            set name [get_full_name $inst]
            set_pdnsim_inst_power -inst $name -power [expr {$name eq $partition_inst ? $::env(POWER_PARTITION_MW) / 1000.0 : 0.0}]
        }
    }
    set_pdnsim_net_voltage -net VDD -voltage $supply_volts
    set_pdnsim_net_voltage -net VSS -voltage 0.0

    foreach net_name {VDD VSS} {
        set voltages [file join $out_dir $net_name.voltage.csv]
        analyze_power_grid -net $net_name -voltage_file $voltages
        set channel [open $voltages]
        gets $channel
        set worst 0.0
        set nodes 0
        while {[gets $channel line] >= 0} {
            set volts [lindex [split $line ,] end]
            set drop [expr {$net_name eq "VDD" ? $supply_volts - $volts : $volts}]
            set worst [expr {max($worst, $drop)}]
            incr nodes
        }
        close $channel
        row nodes_$net_name $nodes
        row drop_pct_$net_name [expr {100.0 * $worst / $supply_volts}]
    }
}
row done_[join $analyses _] 1
close $rows
