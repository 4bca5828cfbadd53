# Drivers without extracted parasitics, as {unannotated partial free}. An output
# that drives nothing, such as a spare cell's, has nothing to annotate and counts as free.
proc unannotated_drivers {args} {
    # the capture runs its script at the global level
    set ::annotation_command [concat [list report_parasitic_annotation -report_unannotated] $args]
    sta::with_output_to_variable report { eval $::annotation_command }
    if {![regexp {Found ([0-9]+) unannotated.*Found ([0-9]+) partially} $report -> listed partial]} {
        error "no annotation summary: $report"
    }
    set unannotated 0
    set free 0
    set section ""
    foreach line [split $report \n] {
        if {[regexp {^Found [0-9]+ unannotated} $line]} {
            set section unannotated
            continue
        }
        if {[regexp {^Found [0-9]+ partially} $line]} {
            set section partial
            continue
        }
        set name [string trim $line]
        if {$section ne "unannotated" || $name eq ""} {
            continue
        }
        set pin [get_pins -quiet $name]
        if {$pin eq ""} {
            set pin [get_ports -quiet $name]
        }
        if {$pin eq ""} {
            error "annotation report: $name is no pin or port"
        }
        set net [get_nets -quiet -of_objects $pin]
        if {$net eq "" || $net eq "NULL" || ([llength [get_pins -quiet -of_objects $net]] <= 1 && [llength [get_ports -quiet -of_objects $net]] == 0)} {
            incr free
        } else {
            incr unannotated
        }
    }
    if {$unannotated + $free != $listed} {
        error "annotation report lists [expr {$unannotated + $free}] of $listed unannotated drivers"
    }
    return [list $unannotated $partial $free]
}
