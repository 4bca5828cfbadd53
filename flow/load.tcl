proc read_libraries {} {
    read_lef $::env(TECH_LEF)
    read_lef $::env(STDCELL_LEF)
    foreach lef $::env(SRAM_LEFS) {
        read_lef $lef
    }
    read_liberty $::env(STDCELL_SLOW_LIB)
    foreach lib $::env(SRAM_SLOW_LIBS) {
        read_liberty $lib
    }
}

proc read_constraints {} {
    read_sdc $::func_sdc
    source $::env(PLATFORM_DIR)/setRC.tcl
    set_dont_use {sg13g2_sighold sg13g2_lgcp_1 sg13g2_slgcp_1 sg13g2_dfrbp_2}
}

proc load_stage {stage} {
    read_libraries
    read_db [file join $::build_dir $stage.odb]
    read_constraints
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
