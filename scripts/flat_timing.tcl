set mode $::env(FLAT_MODE)
set corner $::env(FLAT_CORNER)
set rows_file $::env(FLAT_ROWS)

foreach name {FLAT_CHIP_NETLIST FLAT_CORE_NETLIST FLAT_CHIP_SPEF FLAT_CORE_SPEF} {
    if {![file exists $::env($name)]} {
        error "$name: $::env($name) is missing"
    }
}

# views
read_lef $::env(TECH_LEF)
read_lef $::env(STDCELL_LEF)
read_lef $::env(IO_LEF)
read_lef $::env(BONDPAD_LEF)
foreach lef $::env(SRAM_LEFS) {
    read_lef $lef
}
if {[llength $::env(FLAT_LIBS)] < 4} {
    error "the $corner corner names [llength $::env(FLAT_LIBS)] Liberty files, not the cells', the pads' and both macros'"
}
foreach library $::env(FLAT_LIBS) {
    if {![file exists $library]} {
        error "missing Liberty file $library"
    }
    read_liberty $library
}

# The partition is linked as a module of its own, so that its SPEF can be
# read under the instance path and the top's SPEF ends on its pins.
read_verilog $::env(FLAT_CHIP_NETLIST)
read_verilog $::env(FLAT_CORE_NETLIST)
link_design -hier radome_fsi
# the chip's constraints name inner pins of the partition only when they find this one
if {[llength [get_pins -quiet u_core/u_east_div_buf.u_cell/X]] != 1} {
    error "the partition's netlist is not linked under u_core"
}

# constraints before parasitics, since a load set afterwards is timed wrongly
set ::clock_tree_built 1
read_sdc sdc/radome_fsi_$mode.sdc
if {[info exists ::env(FLAT_EXTRA_SDC)] && $::env(FLAT_EXTRA_SDC) ne ""} {
    read_sdc $::env(FLAT_EXTRA_SDC)
}
set_propagated_clock [all_clocks]

read_spef $::env(FLAT_CHIP_SPEF)
read_spef -path u_core $::env(FLAT_CORE_SPEF)

set rows {}
proc add_row {item check slack detail} {
    lappend ::rows [list $::mode $::corner $item $check $slack $detail]
}

# parasitics
source scripts/annotation.tcl
lassign [unannotated_drivers] unannotated partial free
puts "parasitics: $unannotated unannotated, $partial partially annotated, $free drivers of no load left out"
add_row parasitics unannotated $unannotated drivers
add_row parasitics partially_annotated $partial drivers

# whole design
foreach check {max min} {
    add_row design "${check}_wns" [format %.3f [expr {[sta::worst_slack_cmd $check] * 1e9}]] -
    add_row design "${check}_tns" [format %.3f [expr {[sta::total_negative_slack_cmd $check] * 1e9}]] -
}

# worst path of a group of ports, with its endpoints named
proc add_worst {item check args} {
    set paths [find_timing_paths {*}$args -path_delay $check -group_path_count 1000 -endpoint_path_count 1]
    set worst ""
    foreach path $paths {
        set slack [get_property $path slack]
        if {$worst eq "" || $slack < [lindex $worst 0]} {
            set worst [list $slack [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
        }
    }
    if {$worst eq ""} {
        add_row $item $check none "no timed path"
        return
    }
    lassign $worst slack start end
    add_row $item $check [format %.3f $slack] "[llength $paths] paths, worst $start -> $end"
}

set adc_ports [get_ports {adc_data[*] adc_frame}]
set spi_inputs [get_ports {spi_mosi spi_cs_n}]
set east_ports [get_ports {east_data[*] east_valid}]
set status_ports [get_ports {irq bist_done bist_fail}]
set async_ports [get_ports {rst_n sweep_start}]
set test_ports [get_ports {scan_en test_mode}]
foreach check {max min} {
    add_worst east_port $check -to $east_ports
    add_worst adc_inputs $check -from $adc_ports
    add_worst spi_inputs $check -from $spi_inputs
    add_worst spi_miso $check -to [get_ports spi_miso]
    add_worst east_clk $check -to [get_ports east_clk]
    add_worst status_outputs $check -to $status_ports
    add_worst async_inputs $check -from $async_ports
    add_worst test_inputs $check -from $test_ports
}

# scan chains run from adc_data[7:0] to east_data[7:0]
if {$mode eq "shift"} {
    foreach check {max min} {
        add_worst scan_inputs $check -from [get_ports {adc_data[0] adc_data[1] adc_data[2] adc_data[3] adc_data[4] adc_data[5] adc_data[6] adc_data[7]}]
        add_worst scan_outputs $check -to [get_ports {east_data[0] east_data[1] east_data[2] east_data[3] east_data[4] east_data[5] east_data[6] east_data[7]}]
    }
}

# functional macro pins, as the partition's own SRAM check groups them
if {$mode eq "func"} {
    set macros [get_cells -hierarchical -filter "ref_name =~ RM_IHPSG13_*"]
    if {[llength $macros] != 8} {
        error "[llength $macros] macros found, not eight"
    }
    set names {}
    foreach cell $macros {
        lappend names [get_full_name $cell]
    }
    foreach macro [lsort $names] {
        foreach port {A B} {
            if {[llength [get_pins -quiet $macro/${port}_DOUT*]] == 0} {
                continue
            }
            set inputs {}
            foreach pattern {MEN WEN REN ADDR* DIN* BM*} {
                set inputs [concat $inputs [get_pins -quiet $macro/${port}_$pattern]]
            }
            set name [string map {u_core/ {}} $macro]
            foreach check {max min} {
                add_worst "sram $name $port inputs" $check -to $inputs
                add_worst "sram $name ${port}_DOUT" $check -through [get_pins $macro/${port}_DOUT*]
            }
        }
    }
}

set channel [open $rows_file w]
foreach row $rows {
    puts $channel [join $row \t]
}
close $channel

# paths for the record
report_checks -path_delay max -group_path_count 1 -format full_clock_expanded
report_checks -path_delay min -group_path_count 1 -format full_clock_expanded
report_checks -path_delay max -to $east_ports -format full_clock_expanded
report_checks -path_delay min -to $east_ports -format full_clock_expanded
report_check_types -max_slew -max_capacitance -max_fanout -violators
puts "flat timing: [llength $rows] rows, $mode mode, $corner corner, in $rows_file"
