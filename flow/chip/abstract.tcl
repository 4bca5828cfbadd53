source flow/chip/settings.tcl

# partition libraries and its placed database
read_lef $::env(TECH_LEF)
read_lef $::env(STDCELL_LEF)
foreach lef $::env(SRAM_LEFS) {
    read_lef $lef
}
read_liberty $::env(STDCELL_SLOW_LIB)
foreach lib $::env(SRAM_SLOW_LIBS) {
    read_liberty $lib
}
read_db $partition_early_db

# ideal clocks and placement parasitics, good enough for a first pad-ring timing
read_sdc $partition_sdc
source $::env(PLATFORM_DIR)/setRC.tcl
estimate_parasitics -placement

file mkdir $early_dir
write_abstract_lef -bloat_occupied_layers [file join $early_dir $partition_master.lef]
write_timing_model -library_name ${partition_master}_slow [file join $early_dir ${partition_master}_slow.lib]
