# Arcs to forwarded clock outputs in a partition's timing view.
#
# The timing model gives an output that carries a generated clock no arc from
# its master's input, so a top that reads the view sees that clock at its port
# with no latency and times the data beside it against an ideal edge. This step
# measures the clock's arrival at the output, at the corner of the session,
# over a grid of input transitions and output loads, and adds a rising_edge arc
# from the input to the output: cell_rise and cell_fall are the latencies of
# the clock's rising and falling edges, each counted from the rising edge of
# the master that starts it. As in the rest of the view, the early times stand
# in a group with an sdf_cond of its own.

set clock_arc_slews {0.02 0.1 0.3 0.7 1.3 2.5}
set clock_arc_loads {0.005 0.05 0.2 0.5 1.2}

proc clock_arc_table {values rows columns} {
    set lines {}
    for {set row 0} {$row < $rows} {incr row} {
        set line {}
        for {set column 0} {$column < $columns} {incr column} {
            lappend line [format %.5f [lindex $values [expr {$row * $columns + $column}]]]
        }
        lappend lines "\"[join $line ,]\""
    }
    return [join $lines ", \\\n                "]
}

# measures the arrivals at output_port of clock_name, returns the Liberty timing groups;
# the loads and transitions set here stay, so the model must be written before
proc clock_arc_groups {output_port input_port clock_name} {
    set port [get_ports $output_port]
    set clock [get_clocks $clock_name]
    if {[llength $port] != 1 || [llength $clock] != 1} {
        error "clock_arcs: no port $output_port or no clock $clock_name"
    }
    # the clock object gives its edges in the timer's own unit, the property its period in the user's
    set scale [expr {[get_property $clock period] / [$clock period]}]
    lassign [$clock waveform] rise_edge fall_edge
    set rise_edge [expr {$rise_edge * $scale}]
    set fall_edge [expr {$fall_edge * $scale}]
    set tables [dict create]
    foreach slew $::clock_arc_slews {
        set_input_transition $slew [get_ports $input_port]
        foreach load $::clock_arc_loads {
            set_load -pin_load $load $port
            foreach min_max {max min} {
                set rise [expr {[get_property $port arrival_${min_max}_rise] - $rise_edge}]
                set fall [expr {[get_property $port arrival_${min_max}_fall] - $fall_edge}]
                if {$rise <= 0.0 || $fall <= 0.0} {
                    error "clock_arcs: $clock_name reaches $output_port at $rise ns rising, $fall ns falling"
                }
                dict lappend tables $min_max,cell_rise $rise
                dict lappend tables $min_max,cell_fall $fall
                if {$slew == [lindex $::clock_arc_slews 0]} {
                    dict lappend tables $min_max,rise_transition [get_property $port slew_${min_max}_rise]
                    dict lappend tables $min_max,fall_transition [get_property $port slew_${min_max}_fall]
                }
            }
        }
    }
    set rows [llength $::clock_arc_slews]
    set columns [llength $::clock_arc_loads]
    set groups {}
    foreach min_max {max min} {
        set text "      timing() \{\n        related_pin : \"$input_port\";\n        timing_type : rising_edge;\n"
        if {$min_max eq "min"} {
            append text "        sdf_cond : \"1'b1\";\n"
        }
        foreach table {cell_rise cell_fall} {
            append text "        $table\(forwarded_clock_delay\) \{\n          values([clock_arc_table [dict get $tables $min_max,$table] $rows $columns]);\n        \}\n"
        }
        foreach table {rise_transition fall_transition} {
            append text "        $table\(forwarded_clock_slew\) \{\n          values([clock_arc_table [dict get $tables $min_max,$table] 1 $columns]);\n        \}\n"
        }
        append text "      \}\n"
        append groups $text
    }
    puts "clock_arcs: $input_port to $output_port ($clock_name): [format %.3f [lindex [dict get $tables max,cell_rise] 0]] ns rising, [format %.3f [lindex [dict get $tables max,cell_fall] 0]] ns falling, late, at the smallest load"
    return $groups
}

# adds the arcs of each {output input clock} in outputs to the Liberty file
proc add_clock_arcs {lib_file outputs} {
    set handle [open $lib_file]
    set text [read $handle]
    close $handle

    set templates "  lu_table_template(forwarded_clock_delay) \{\n    variable_1 : input_net_transition;\n    variable_2 : total_output_net_capacitance;\n    index_1(\"[join $::clock_arc_slews ,]\");\n    index_2(\"[join $::clock_arc_loads ,]\");\n  \}\n"
    append templates "  lu_table_template(forwarded_clock_slew) \{\n    variable_1 : total_output_net_capacitance;\n    index_1(\"[join $::clock_arc_loads ,]\");\n  \}\n"
    set cell_start [string first "  cell (" $text]
    if {$cell_start < 0} {
        set cell_start [string first "  cell(" $text]
    }
    if {$cell_start < 0} {
        error "clock_arcs: no cell group in $lib_file"
    }
    set text "[string range $text 0 [expr {$cell_start - 1}]]$templates[string range $text $cell_start end]"

    foreach {output_port input_port clock_name} $outputs {
        set pin_start [string first "    pin(\"$output_port\") \{" $text]
        if {$pin_start < 0} {
            error "clock_arcs: no pin $output_port in $lib_file"
        }
        set pin_end [string first "\n    \}\n" $text $pin_start]
        set pin_text [string range $text $pin_start $pin_end]
        if {[string first "timing()" $pin_text] >= 0 || [string first "\{" $pin_text [expr {[string first "\{" $pin_text] + 1}]] >= 0} {
            error "clock_arcs: pin $output_port in $lib_file already has groups of its own"
        }
        set groups [clock_arc_groups $output_port $input_port $clock_name]
        set text "[string range $text 0 $pin_end]$groups[string range $text [expr {$pin_end + 1}] end]"
    }

    set handle [open $lib_file w]
    puts -nonewline $handle $text
    close $handle
}

# Outputs launched by a clock that rises on its master's falling edges (such as
# a register clocked on the inverted core clock) get rising_edge arcs from the
# model, with delays counted from the falling edge. Their arcs are set to
# falling_edge here. Every path to such an output, early and late, must start
# from one of the clocks given.
proc falling_edge_arcs {lib_file clock_names} {
    set handle [open $lib_file]
    set text [read $handle]
    close $handle

    set count 0
    foreach port [get_ports * -filter "direction == output"] {
        set name [get_full_name $port]
        set launch {}
        foreach min_max {max min} {
            foreach path_end [find_timing_paths -to $port -path_delay $min_max -group_path_count 100 -endpoint_path_count 100] {
                set clock [$path_end startpoint_clock]
                lappend launch [expr {$clock eq "NULL" ? "none" : [get_name $clock]}]
            }
        }
        set launch [lsort -unique $launch]
        set falling [lmap clock $launch {expr {$clock in $clock_names}}]
        if {1 ni $falling} {
            continue
        }
        if {0 in $falling} {
            error "falling_edge_arcs: $name is launched by [join $launch {, }]"
        }
        set pin_start [string first "    pin(\"$name\") \{" $text]
        if {$pin_start < 0} {
            error "falling_edge_arcs: no pin $name in $lib_file"
        }
        set pin_end [string first "\n    \}\n" $text $pin_start]
        set pin_text [string range $text $pin_start $pin_end]
        set arcs [regsub -all {timing_type : rising_edge;} $pin_text {timing_type : falling_edge;} pin_text]
        if {$arcs == 0 || [regexp {timing_type : (?!falling_edge)} $pin_text]} {
            error "falling_edge_arcs: $name has arcs other than rising_edge ones"
        }
        set text "[string range $text 0 [expr {$pin_start - 1}]]$pin_text[string range $text [expr {$pin_end + 1}] end]"
        incr count
        puts "falling_edge_arcs: $name, $arcs arcs, launched by [join $launch {, }]"
    }
    if {$count == 0} {
        error "falling_edge_arcs: no output is launched by [join $clock_names {, }]"
    }

    set handle [open $lib_file w]
    puts -nonewline $handle $text
    close $handle
}
