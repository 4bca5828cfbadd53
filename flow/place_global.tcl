source flow/settings.tcl
source flow/load.tcl

load_stage 4_pdn

set_routing_layers -signal $min_routing_layer-$max_routing_layer

# repair comes after scan stitching, so placement keeps the netlist as synthesized
global_placement -timing_driven -keep_resize_below_overflow 0 -density $place_density -random_seed $place_seed

report_stage 5_place_global
report_wns
report_tns
report_design_area
save_stage 5_place_global
