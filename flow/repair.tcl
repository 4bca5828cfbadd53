source flow/settings.tcl
source flow/load.tcl

load_stage 6_spares

set_routing_layers -signal $min_routing_layer-$max_routing_layer
estimate_parasitics -placement

# the scan enable reaches every flop and gets a buffer tree here
repair_design -max_utilization $max_utilization
repair_timing -setup -setup_margin $setup_margin -max_utilization $max_utilization

# The spares left the placed core above its 52%, so cells whose paths have time to
# spare are made smaller, down to a margin that the tree and the wires will take.
# The reset trees are held out: their recovery checks into the east port's
# half-cycle flops lose about 0.7 ns to clock skew once the tree is built.
set reset_buffers {}
foreach root $reset_tree_roots {
    set pending [list [get_nets -of_objects [get_pins $root/X]]]
    while {[llength $pending]} {
        set pending [lassign $pending net]
        foreach pin [get_pins -quiet -of_objects $net -filter "direction == input"] {
            set cell [get_cells -of_objects $pin]
            if {[string match sg13g2_buf_* [get_property $cell ref_name]]} {
                lappend reset_buffers $cell
                lappend pending [get_nets -of_objects [get_pins -of_objects $cell -filter "direction == output"]]
            }
        }
    }
}
puts "repair: [llength $reset_buffers] reset tree buffers held through the area recovery"
set_dont_touch $reset_buffers
repair_timing -recover_power $recover_power -setup_margin $recover_margin
unset_dont_touch $reset_buffers

report_stage 7_repair
save_stage 7_repair
