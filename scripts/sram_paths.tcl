set corner $::env(CHECK_CORNER)
set rows_file $::env(CHECK_ROWS)

read_lef $::env(TECH_LEF)
read_lef $::env(STDCELL_LEF)
foreach lef $::env(SRAM_LEFS) {
    read_lef $lef
}
# setup at the slow corner, hold at the fast one
switch $corner {
    slow {
        set libraries [concat $::env(STDCELL_SLOW_LIB) $::env(SRAM_SLOW_LIBS)]
        set check max
    }
    fast {
        set libraries [concat $::env(STDCELL_FAST_LIB) $::env(SRAM_FAST_LIBS)]
        set check min
    }
    default {error "unknown corner $corner"}
}
if {[llength $libraries] < 3} {
    error "the $corner corner names [llength $libraries] Liberty files, not the cells' and both macros'"
}
foreach library $libraries {
    if {![file exists $library]} {
        error "missing Liberty file $library"
    }
    read_liberty $library
}
read_db $::env(CHECK_DB)

# a placed database still has the flops on the clock port's own net; once
# the tree is built they hang on its buffers and the clocks are propagated
set clock_net [get_nets -of_objects [get_ports clk_core]]
set direct_flops [get_pins -quiet -of_objects $clock_net -filter "direction == input && name == CLK"]
set ::clock_tree_built [expr {[llength $direct_flops] == 0}]
read_sdc $::env(FUNC_SDC)
if {[info exists ::env(CHECK_SDC)] && $::env(CHECK_SDC) ne ""} {
    read_sdc $::env(CHECK_SDC)
}
source $::env(PLATFORM_DIR)/setRC.tcl
if {[info exists ::env(CHECK_SPEF)] && $::env(CHECK_SPEF) ne ""} {
    read_spef $::env(CHECK_SPEF)
    source scripts/annotation.tcl
    lassign [unannotated_drivers] unannotated partial free
    if {$unannotated + $partial > 0} {
        error "$::env(CHECK_SPEF) leaves drivers unannotated: $unannotated unannotated, $partial partially annotated"
    }
    set parasitics "extracted ([file tail $::env(CHECK_SPEF)])"
} else {
    estimate_parasitics -placement
    set parasitics placement
}

set functional_pins {MEN WEN REN ADDR* DIN* BM*}

# the wrapper of a macro is the instance path above it
proc wrapper_of {name} {
    return [join [lrange [split $name .] 0 end-1] .]
}

proc instance_of {pin} {
    set name [get_full_name $pin]
    return [string range $name 0 [expr {[string last / $name] - 1}]]
}

# worst slack of a set of paths, and how many start or end outside the wrapper
proc path_row {macro kind check paths} {
    set wrapper [wrapper_of $macro]
    set worst ""
    set foreign 0
    foreach path $paths {
        set slack [get_property $path slack]
        set start [instance_of [get_property $path startpoint]]
        set end [instance_of [get_property $path endpoint]]
        foreach name [list $start $end] {
            if {$name ne $macro && ![string match "$wrapper.*" $name]} {
                incr foreign
                break
            }
        }
        if {$worst eq "" || $slack < [lindex $worst 0]} {
            set worst [list $slack $start $end]
        }
    }
    if {$worst eq ""} {
        return [list $::corner $macro $kind $check none [llength $paths] $foreign - -]
    }
    lassign $worst slack start end
    return [list $::corner $macro $kind $check [format %.3f $slack] [llength $paths] $foreign $start $end]
}

set rows {}
set macros {}
foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] isBlock]} {
        lappend macros [$inst getName]
    }
}
if {[llength $macros] == 0} {
    error "no macros in $::env(CHECK_DB)"
}
foreach macro [lsort $macros] {
    foreach port {A B} {
        if {[llength [get_pins -quiet $macro/${port}_DOUT*]] == 0} {
            continue
        }
        set inputs {}
        foreach pattern $functional_pins {
            set inputs [concat $inputs [get_pins -quiet $macro/${port}_$pattern]]
        }
        set outputs [get_pins $macro/${port}_DOUT*]
        set paths [find_timing_paths -to $inputs -path_delay $check -group_path_count 1000 -endpoint_path_count 1]
        lappend rows [path_row $macro "$port inputs" $check $paths]
        set paths [find_timing_paths -through $outputs -path_delay $check -group_path_count 1000 -endpoint_path_count 1]
        lappend rows [path_row $macro "${port}_DOUT" $check $paths]
    }
}

set channel [open $rows_file w]
puts $channel "# corner $corner, database $::env(CHECK_DB), clocks [expr {$::clock_tree_built ? {propagated} : {ideal}}], parasitics $parasitics"
foreach row $rows {
    puts $channel [join $row \t]
}
close $channel
puts "sram paths: [llength $rows] rows at the $corner corner in $rows_file"
