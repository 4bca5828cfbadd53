source flow/settings.tcl
source flow/load.tcl

read_libraries
read_db $::env(MODES_DB)
read_sdc $::env(MODE_SDC)
source $::env(PLATFORM_DIR)/setRC.tcl
estimate_parasitics -placement

puts "mode [file rootname [file tail $::env(MODE_SDC)]]"
report_wns
report_tns
report_worst_slack -max
report_worst_slack -min
