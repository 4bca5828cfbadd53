source flow/settings.tcl
source flow/load.tcl

set stage $::env(NETLIST_STAGE)
load_stage $stage
write_verilog [file join $build_dir $stage.v]
