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
repair_timing -recover_power $recover_power -setup_margin $recover_margin

report_stage 7_repair
save_stage 7_repair
