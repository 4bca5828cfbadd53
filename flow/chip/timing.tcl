source flow/chip/settings.tcl
source flow/chip/load.tcl

load_chip_stage 4_route

# the partition by its timing view, pads by the kit's slow corner
read_sdc $chip_sdc
source $::env(PLATFORM_DIR)/setRC.tcl
set_propagated_clock [all_clocks]
# The port nets end on the pad and bond pad pins, which touch without a wire, and extraction
# takes them for opens; the routed lengths are estimated instead.
estimate_parasitics -global_routing

set report [file join $chip_dir reports timing.rpt]
report_wns > $report
report_tns >> $report
report_worst_slack -max >> $report
report_worst_slack -min >> $report
report_checks -path_delay max -group_path_count 5 -format full_clock_expanded >> $report
report_checks -path_delay min -group_path_count 5 -format full_clock_expanded >> $report
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $report
