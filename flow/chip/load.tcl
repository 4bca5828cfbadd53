proc read_chip_libraries {} {
    read_lef $::env(TECH_LEF)
    read_lef $::env(STDCELL_LEF)
    read_lef $::env(IO_LEF)
    read_lef $::env(BONDPAD_LEF)
    read_lef $::env(PARTITION_LEF)
    read_liberty $::env(STDCELL_SLOW_LIB)
    read_liberty $::env(IO_SLOW_LIB)
    read_liberty $::env(PARTITION_SLOW_LIB)
}

proc load_chip_stage {stage} {
    read_chip_libraries
    read_db [file join $::chip_dir $stage.odb]
}

proc save_chip_stage {stage} {
    write_db [file join $::chip_dir $stage.odb]
    write_def [file join $::chip_dir $stage.def]
}
