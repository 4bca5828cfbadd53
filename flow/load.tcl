proc read_lefs {} {
    read_lef $::env(TECH_LEF)
    read_lef $::env(STDCELL_LEF)
    foreach lef $::env(SRAM_LEFS) {
        read_lef $lef
    }
}

proc read_libraries {} {
    read_lefs
    read_liberty $::env(STDCELL_SLOW_LIB)
    foreach lib $::env(SRAM_SLOW_LIBS) {
        read_liberty $lib
    }
}

proc read_constraints {} {
    read_sdc $::func_sdc
    source $::env(PLATFORM_DIR)/setRC.tcl
    set_dont_use $::dont_use_cells
}

proc load_stage {stage} {
    read_libraries
    read_db [file join $::build_dir $stage.odb]
    read_constraints
}

proc corner_libraries {corner} {
    switch $corner {
        slow {return [concat $::env(STDCELL_SLOW_LIB) $::env(SRAM_SLOW_LIBS)]}
        typ {return [concat $::env(STDCELL_TYP_LIB) $::env(SRAM_TYP_LIBS)]}
        fast {return [concat $::env(STDCELL_FAST_LIB) $::env(SRAM_FAST_LIBS)]}
    }
    error "unknown corner $corner"
}

proc mode_sdc {mode} {
    switch $mode {
        func {return $::env(FUNC_SDC)}
        bist {return $::env(BIST_SDC)}
        shift {return $::env(SHIFT_SDC)}
    }
    error "unknown mode $mode"
}

# every mode at every corner as a scene of its own, named MODE_CORNER
proc load_scenes {stage modes corners} {
    read_lefs
    foreach corner $corners {
        foreach lib [corner_libraries $corner] {
            read_liberty $lib
        }
    }
    read_db [file join $::build_dir $stage.odb]
    foreach mode $modes {
        read_sdc -mode $mode [mode_sdc $mode]
    }
    foreach mode $modes {
        foreach corner $corners {
            define_scene ${mode}_$corner -mode $mode -liberty [corner_libraries $corner]
        }
    }
    source $::env(PLATFORM_DIR)/setRC.tcl
    run_hook estimates
    set_dont_use $::dont_use_cells
}

# Parasitics of the routed design, one SPEF a corner. The corners differ by
# the capacitance of the sign-off's RC spread on the kit's extraction rules.
proc read_extracted_parasitics {name corners} {
    extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
    set nominal [file join $::build_dir $name.spef]
    write_spef $nominal
    foreach corner $corners {
        set spef [file join $::build_dir ${name}_$corner.spef]
        set input [open $nominal]
        set output [open $spef w]
        set scale [dict get $::rc_spread $corner]
        while {[gets $input line] >= 0} {
            if {[string match {\*C_UNIT *} $line]} {
                set line [format "*C_UNIT %g PF" [expr {[lindex $line 1] * $scale}]]
            }
            puts $output $line
        }
        close $input
        close $output
        foreach scene [sta::scenes] {
            if {[string match *_$corner [$scene name]]} {
                read_spef -corner [$scene name] $spef
            }
        }
    }
}

# worst setup and hold slack of each scene, and of each path group
proc report_scenes {report} {
    set channel [open $report a]
    puts $channel [format "%-12s %10s %10s %10s" scene setup_ns tns_ns hold_ns]
    foreach scene [sta::scenes] {
        puts $channel [format "%-12s %10.3f %10.3f %10.3f" [$scene name] \
            [expr {[sta::worst_slack_scene $scene max] * 1e9}] \
            [expr {[sta::total_negative_slack_scene_cmd $scene max] * 1e9}] \
            [expr {[sta::worst_slack_scene $scene min] * 1e9}]]
    }
    close $channel
    foreach scene [sta::scenes] {
        report_checks -path_delay max -scenes [$scene name] -format slack_only >> $report
        report_checks -path_delay min -scenes [$scene name] -format slack_only >> $report
    }
}

proc save_stage {stage} {
    write_db [file join $::build_dir $stage.odb]
    write_def [file join $::build_dir $stage.def]
}

proc report_stage {stage} {
    set report [file join $::build_dir reports $stage.rpt]
    file mkdir [file dirname $report]
    estimate_parasitics -placement
    report_design_area > $report
    report_wns >> $report
    report_tns >> $report
    report_worst_slack -max >> $report
    report_worst_slack -min >> $report
    report_checks -path_delay max -group_path_count 5 -format full_clock_expanded >> $report
    report_check_types -max_slew -max_capacitance -max_fanout -violators >> $report
}

proc macro_instances {} {
    set macros {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] isBlock]} {
            lappend macros $inst
        }
    }
    return $macros
}

# a macro of the plan by name, also one level down inside its wrapper
proc find_macro {name} {
    set found {}
    foreach inst [macro_instances] {
        if {[regexp [format {(^|[/.])%s([/.]|$)} $name] [$inst getName]]} {
            lappend found $inst
        }
    }
    if {[llength $found] != 1} {
        error "macro $name: [llength $found] instances match"
    }
    return [lindex $found 0]
}

proc um {dbu} {
    return [expr {double($dbu) / [[ord::get_db_block] getDbUnitsPerMicron]}]
}

proc dbu {um} {
    return [expr {round($um * [[ord::get_db_block] getDbUnitsPerMicron])}]
}

proc instance_names {} {
    set names {}
    foreach inst [[ord::get_db_block] getInsts] {
        dict set names [$inst getName] 1
    }
    return $names
}

proc new_instances {before} {
    set added {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {![dict exists $before [$inst getName]]} {
            lappend added $inst
        }
    }
    return $added
}

# Hold cells leave the pin channels for the nearer end of their channel. The
# wrapper registers fill the channels, and the detour only adds hold slack on
# paths that have setup slack to spare.
proc clear_pin_channels {insts} {
    set channels {}
    foreach pair $::pin_channels {
        set lower [[find_macro [lindex $pair 0]] getBBox]
        set upper [[find_macro [lindex $pair 1]] getBBox]
        lappend channels [list [$lower xMin] [$lower yMax] [$lower xMax] [$upper yMin]]
    }
    set clearance [dbu $::channel_exit_clearance]
    set moved 0
    foreach inst $insts {
        lassign [$inst getLocation] x y
        foreach box $channels {
            lassign $box x_min y_min x_max y_max
            if {$x < $x_min || $x > $x_max || $y < $y_min || $y > $y_max} {
                continue
            }
            if {$x - $x_min < $x_max - $x} {
                set x [expr {$x_min - $clearance - [[$inst getMaster] getWidth]}]
            } else {
                set x [expr {$x_max + $clearance}]
            }
            $inst setLocation $x $y
            incr moved
        }
    }
    return $moved
}

# steps that the place-and-route tool does its own way, when it has one
proc run_hook {name} {
    if {[info procs pnr_$name] ne ""} {
        pnr_$name
        return 1
    }
    return 0
}

# hold repair whose new cells keep out of the pin channels; the moved cells
# can then drive long wires, so slew and load are repaired again after them
proc repair_hold {} {
    set before [instance_names]
    repair_timing -hold -hold_margin $::hold_margin -max_utilization $::max_utilization
    set moved [clear_pin_channels [new_instances $before]]
    legalize
    repair_design -max_utilization $::max_utilization
    legalize
    return $moved
}

proc legalize {} {
    if {![run_hook legalize]} {
        detailed_placement
    }
}

# settings and commands of the place-and-route tool itself
if {[file exists tools/pnr_hooks.tcl]} {
    source tools/pnr_hooks.tcl
}

