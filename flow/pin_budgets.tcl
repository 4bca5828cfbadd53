# The chip's share of each port budget: the delays that the pads and the top's
# wires add between the chip's ports and the partition's pins, read from the
# hand-off folders in one mode at one corner, through the partition's view of
# that mode.
set chip $::env(PIN_BUDGETS_CHIP)
set partition $::env(PIN_BUDGETS_PARTITION)
set corner $::env(PIN_BUDGETS_CORNER)
set mode $::env(PIN_BUDGETS_MODE)
set top [file tail $chip]
set partition_top [file tail $partition]

foreach lef $::env(PIN_BUDGETS_LEFS) {
    read_lef $lef
}
foreach lib $::env(PIN_BUDGETS_LIBS) {
    read_liberty $lib
}
read_liberty [file join $partition ${partition_top}_${mode}_$corner.lib]
read_verilog [file join $chip ${top}_physical.v]
link_design $top
set ::clock_tree_built 1
read_sdc [file join $chip ${top}_$mode.sdc]
set_propagated_clock [all_clocks]
read_spef [file join $chip ${top}_$corner.spef]

# delay from one pin or port to another, late and early, over both transitions
# or over the one given
proc delays {from to {transitions {rise fall}}} {
    set late {}
    set early {}
    foreach transition $transitions {
        foreach object [list $from $to] {
            foreach min_max {max min} {
                set arrival [get_property $object arrival_${min_max}_$transition]
                if {![string is double -strict $arrival] || abs($arrival) > 1000.0} {
                    return {}
                }
            }
        }
        lappend late [expr {[get_property $to arrival_max_$transition] - [get_property $from arrival_max_$transition]}]
        lappend early [expr {[get_property $to arrival_min_$transition] - [get_property $from arrival_min_$transition]}]
    }
    return [list [tcl::mathfunc::max {*}$late] [tcl::mathfunc::min {*}$early]]
}

proc object {name} {
    if {[string match u_core/* $name]} {
        return [get_pins $name]
    }
    return [get_ports $name]
}

# group, direction, data ports, clock port, where the clock comes from and
# its edge; a clock enters through a pad, except east_clk, which the
# partition drives out
set groups(func) {
    adc_inputs in {adc_data[*] adc_frame} adc_clk pad rise
    spi_inputs in {spi_mosi spi_cs_n} spi_sclk pad fall
    spi_miso out {spi_miso} spi_sclk pad rise
    east_port out {east_data[*] east_valid} east_clk partition rise
}
set groups(shift) {
    tester_inputs in {adc_data[*] adc_frame spi_mosi spi_cs_n} clk_core pad rise
    tester_outputs out {east_data[*] east_valid east_clk spi_miso irq bist_done bist_fail} clk_core pad rise
}

puts [format "%-6s %-6s %-15s %9s %9s %9s %9s %9s %9s" mode corner group data_late data_early clock_late clock_early added_max added_min]
foreach {group direction ports clock source edge} $groups($mode) {
    if {$source eq "pad"} {
        set clock_delays [delays [object $clock] [object u_core/$clock] $edge]
    } else {
        set clock_delays [delays [object u_core/$clock] [object $clock] $edge]
    }
    if {$clock_delays eq ""} {
        error "pin_budgets: $clock has no arrival at the partition's pin or at the port"
    }
    lassign $clock_delays clock_late clock_early
    set data_late {}
    set data_early {}
    set untimed {}
    foreach port [get_ports $ports] {
        set name [get_full_name $port]
        if {$direction eq "in"} {
            set data_delays [delays $port [object u_core/$name]]
        } else {
            set data_delays [delays [object u_core/$name] $port]
        }
        if {$data_delays eq ""} {
            lappend untimed $name
            continue
        }
        lappend data_late [lindex $data_delays 0]
        lappend data_early [lindex $data_delays 1]
    }
    if {$untimed ne ""} {
        puts "untimed: $mode $corner $group, [join $untimed {, }] without arrival through the partition's view"
    }
    if {$data_late eq ""} {
        error "pin_budgets: no port of $group has an arrival"
    }
    set data_late [tcl::mathfunc::max {*}$data_late]
    set data_early [tcl::mathfunc::min {*}$data_early]

    # what the top adds to the external delay at the partition's pin, against
    # the clock at that pin
    if {$direction eq "in"} {
        set added_max [expr {$data_late - $clock_early}]
        set added_min [expr {$data_early - $clock_late}]
    } elseif {$source eq "pad"} {
        set added_max [expr {$data_late + $clock_late}]
        set added_min [expr {$data_early + $clock_early}]
    } else {
        set added_max [expr {$data_late - $clock_early}]
        set added_min [expr {$data_early - $clock_late}]
    }
    puts [format "%-6s %-6s %-15s %9.3f %9.3f %9.3f %9.3f %9.3f %9.3f" $mode $corner $group $data_late $data_early $clock_late $clock_early $added_max $added_min]
}
