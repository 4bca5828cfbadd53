# opens one level's hand-off files as an integrator would
source scripts/annotation.tcl
set folder $::env(HANDOFF_OPEN_DIR)
set top $::env(HANDOFF_OPEN_TOP)
set corners $::env(HANDOFF_OPEN_CORNERS)
set modes $::env(HANDOFF_OPEN_MODES)

# The partition's abstract against its timing views, one mode's corners a
# session, since the views of two modes rightly differ in their timing groups.
proc open_views {} {
    set lef_pins {}
    foreach mterm [[[ord::get_db] findMaster $::top] getMTerms] {
        if {[$mterm getSigType] in {SIGNAL CLOCK}} {
            lappend lef_pins [$mterm getName]
        }
    }
    set lef_pins [lsort $lef_pins]
    foreach lib [lsort [glob [file join $::folder $::env(HANDOFF_OPEN_VIEWS)]]] {
        set before [lmap library [get_libs -quiet *] {get_name $library}]
        read_liberty $lib
        set library [lmap library [get_libs *] {expr {[get_name $library] in $before ? [continue] : [get_name $library]}}]
        # a bus shows as a pin of its own beside its bits
        set names [lmap pin [get_lib_pins $library/$::top/*] {get_name $pin}]
        set lib_pins {}
        foreach name $names {
            if {[string first {[} $name] < 0 && [lsearch -glob $names "$name\\\[*"] >= 0} {
                continue
            }
            lappend lib_pins $name
        }
        if {[lsort $lib_pins] ne $lef_pins} {
            error "handoff_open: the pins of [file tail $lib] differ from the abstract's"
        }
        puts "handoff_open: [file tail $lib], [llength $lib_pins] pins as in the abstract"
    }
}

# Liberty files of a scene: the kit's for the corner, and for a chip the
# partition's view of the mode and corner, else of the corner
proc scene_libraries {mode corner} {
    set libraries $::env(HANDOFF_OPEN_LIBS_$corner)
    if {[info exists ::env(HANDOFF_OPEN_PARTITION)]} {
        set views $::env(HANDOFF_OPEN_PARTITION)
        set partition [file tail $views]
        set view [file join $views ${partition}_${mode}_$corner.lib]
        if {![file exists $view]} {
            set view [file join $views ${partition}_$corner.lib]
        }
        lappend libraries $view
    }
    return $libraries
}

proc open_netlist {} {
    set read {}
    foreach mode $::modes {
        foreach corner $::corners {
            foreach lib [scene_libraries $mode $corner] {
                if {$lib ni $read} {
                    read_liberty $lib
                    lappend read $lib
                }
            }
        }
    }
    read_verilog [file join $::folder $::env(HANDOFF_OPEN_NETLIST)]
    link_design $::top
    puts "handoff_open: $::env(HANDOFF_OPEN_NETLIST) linked, [llength [get_cells *]] instances"
}

# parasitics per corner, constraints per mode, one scene each
proc open_timing {} {
    foreach corner $::corners {
        read_spef -name $corner [file join $::folder ${::top}_$corner.spef]
        lassign [unannotated_drivers -name $corner] unannotated partial free
        puts "handoff_open: $corner parasitics, $unannotated unannotated and $partial partially annotated drivers, $free drivers of no load"
    }
    set ::clock_tree_built 1
    foreach mode $::modes {
        read_sdc -mode $mode [file join $::folder ${::top}_$mode.sdc]
    }
    foreach mode $::modes {
        foreach corner $::corners {
            define_scene ${mode}_$corner -mode $mode -liberty [scene_libraries $mode $corner] -spef $corner
        }
    }
    puts "handoff_open: [llength $::modes] modes at [llength $::corners] corners"
}

foreach lef $::env(HANDOFF_OPEN_LEFS) {
    read_lef $lef
}
switch -glob $::env(HANDOFF_OPEN) {
    views* {
        open_views
    }
    link {
        open_netlist
    }
    timing {
        open_netlist
        open_timing
    }
}
