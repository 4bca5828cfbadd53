source flow/settings.tcl
source flow/load.tcl

set label $::env(FILL_LABEL)
set modes {func shift bist}
set corners {slow fast}
set build_dir [file dirname $::env(FILL_DB)]
set stage [file rootname [file tail $::env(FILL_DB)]]

set ::clock_tree_built 1
load_scenes $stage $modes $corners
if {[info exists ::env(FILL_EXTRA_SDC)] && $::env(FILL_EXTRA_SDC) ne ""} {
    foreach mode $modes {
        read_sdc -mode $mode $::env(FILL_EXTRA_SDC)
    }
}

foreach corner $corners {
    set spef $::env(FILL_SPEF_[string toupper $corner])
    if {![file exists $spef]} {
        error "missing SPEF $spef"
    }
    foreach mode $modes {
        read_spef -corner ${mode}_$corner $spef
    }
}

set rows [open $::env(FILL_ROWS) w]
puts $rows "# $label: $::env(FILL_DB) with $::env(FILL_SPEF_SLOW) and $::env(FILL_SPEF_FAST)"

# every driver must carry its extracted net
source scripts/annotation.tcl
lassign [unannotated_drivers] unannotated partial free
puts $rows [join [list annotation $label $unannotated $partial] \t]

# worst setup and hold of each scene, with the ends of its worst path
set paths_file [open $::env(FILL_PATHS) w]
foreach mode $modes {
    foreach corner $corners {
        set scene ${mode}_$corner
        foreach {check kind} {max setup min hold} {
            set paths [find_timing_paths -scenes $scene -path_delay $check -group_path_count 1 -endpoint_path_count 1 -sort_by_slack]
            if {[llength $paths] == 0} {
                puts $rows [join [list slack $label $mode $corner $kind none - - -] \t]
                continue
            }
            sta::with_output_to_variable groups { report_checks -scenes $scene -path_delay $check -format slack_only -digits 3 }
            set group_count 0
            foreach line [split $groups \n] {
                if {[string trim $line] eq "" || [regexp {^Group\s+Slack$} $line] || [regexp {^-+$} $line]} {
                    continue
                }
                if {![regexp {^(\S.*\S)\s+(-?[0-9]+\.[0-9]+)$} $line -> group group_slack]} {
                    error "unparsed path group line in $scene $kind: $line"
                }
                puts $rows [join [list group $label $mode $corner $kind [string map {" " _} $group] $group_slack] \t]
                incr group_count
            }
            if {$group_count == 0} {
                error "no path groups in $scene $kind: $groups"
            }
            set worst [lindex $paths 0]
            set slack [get_property $worst slack]
            set tns [expr {[sta::total_negative_slack_scene_cmd [sta::find_scene $scene] $check] * 1e9}]
            puts $rows [join [list slack $label $mode $corner $kind [format %.3f $slack] [format %.3f $tns] \
                [get_full_name [get_property $worst startpoint]] [get_full_name [get_property $worst endpoint]]] \t]
            puts $paths_file "\n$label $scene $kind"
            sta::with_output_to_variable report {
                report_checks -scenes $scene -path_delay $check -format full_clock_expanded -fields {slew cap fanout} -digits 3
            }
            puts $paths_file $report
        }
    }
}
close $paths_file
close $rows
puts "fill timing: $label written to $::env(FILL_ROWS)"
