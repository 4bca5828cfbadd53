source flow/chip/settings.tcl

read_lef $::env(TECH_LEF)
read_lef $::env(STDCELL_LEF)
read_lef $::env(IO_LEF)
read_lef $::env(BONDPAD_LEF)
read_lef $::env(PARTITION_LEF)
read_def $::env(CHIP_IMAGE_DEF)

# whole die
set die [[ord::get_db_block] getDieArea]
set dbu_per_um [[ord::get_db_block] getDbUnitsPerMicron]
set resolution [expr {double([$die dx]) / $dbu_per_um / $::env(CHIP_IMAGE_PIXELS)}]
save_image -resolution $resolution $::env(CHIP_IMAGE)
