source flow/chip/settings.tcl
source flow/chip/load.tcl

load_chip_stage 4_route
read_liberty $::env(IO_SLOW_LIB)
set_pdnsim_inst_power -inst $partition_inst -power $partition_power

# sources where each supply pad's feed lands on the ring, on TopMetal2
set block [ord::get_db_block]
set dbu_per_um [$block getDbUnitsPerMicron]
file mkdir [file join $chip_dir ir]
foreach net_name {VDD VSS} {
    set net [$block findNet $net_name]
    set ring {}
    set feeds {}
    foreach swire [$net getSWires] {
        foreach sbox [$swire getWires] {
            if {[$sbox isVia]} {
                continue
            }
            if {[$sbox getWireShapeType] eq "RING"} {
                lappend ring $sbox
            }
        }
    }
    set sources [file join $chip_dir ir $net_name.vsrc]
    set out [open $sources w]
    set voltage [expr {$net_name eq "VDD" ? $supply_voltage : 0.0}]
    foreach pad [$block getInsts] {
        if {![string match "u_pad_[string tolower $net_name]_*" [$pad getName]]} {
            continue
        }
        # the ring side nearest the pad
        set pad_box [$pad getBBox]
        set pad_x [expr {([$pad_box xMin] + [$pad_box xMax]) / 2}]
        set pad_y [expr {([$pad_box yMin] + [$pad_box yMax]) / 2}]
        set best {}
        foreach sbox $ring {
            set x [expr {min(max($pad_x, [$sbox xMin]), [$sbox xMax])}]
            set y [expr {min(max($pad_y, [$sbox yMin]), [$sbox yMax])}]
            set distance [expr {abs($x - $pad_x) + abs($y - $pad_y)}]
            if {![llength $best] || $distance < [lindex $best 0]} {
                set best [list $distance $x $y]
            }
        }
        lassign $best distance x y
        puts $out [format "%.3f, %.3f, 10, %.3f" [expr {double($x) / $dbu_per_um}] [expr {double($y) / $dbu_per_um}] $voltage]
    }
    close $out

    set_pdnsim_net_voltage -net $net_name -voltage $voltage
    analyze_power_grid -net $net_name -vsrc $sources \
        -voltage_file [file join $chip_dir ir $net_name.voltage.csv]
}
