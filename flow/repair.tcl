source flow/settings.tcl
source flow/load.tcl

load_stage 6_scan_stitch

set_routing_layers -signal $min_routing_layer-$max_routing_layer
estimate_parasitics -placement

# the scan enable reaches every flop and gets a buffer tree here
repair_design -max_utilization $max_utilization
repair_timing -setup -setup_margin $setup_margin -max_utilization $max_utilization

report_stage 7_repair
save_stage 7_repair
