source flow/settings.tcl
source flow/load.tcl

# constraints of one mode's timing views, as the flow reads them on the final
# layout, less the driving cells, which would name the slow library in every corner
set mode $::env(VIEW_MODE)
set ::clock_tree_built 1
load_scenes final [list $mode] {slow}

set written [file join $build_dir final_${mode}_written.sdc]
write_sdc -mode $mode $written
set input [open $written]
set output [open [file join $build_dir final_views_$mode.sdc] w]
set dropped 0
while {[gets $input line] >= 0} {
    if {[string match set_driving_cell* $line]} {
        incr dropped
        continue
    }
    puts $output $line
}
close $input
close $output
file delete $written
# every mode's SDC sets them, so none found means the written form has changed
if {$dropped == 0} {
    error "views_sdc: no set_driving_cell line in the $mode constraints as written"
}
puts "views_sdc: $mode, $dropped driving cells left out"
