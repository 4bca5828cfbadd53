# laypnr's default legalizer spreads the whole die again once a few new cells
# overlap others (34% more wire after eight clock buffers); its diamond
# legalizer moves only the cells that must give way
proc pnr_legalize {} {
    detailed_placement -use_diamond_legalizer
}

# estimates of wire parasitics from the kit's extraction rules rather than
# from setRC's averages, which put the clock tree 0.2 ns late against the
# routed layout
proc pnr_estimates {} {
    set_extraction_rules_file $::env(PLATFORM_DIR)/rcx_patterns.rules
}

# laypnr refuses a whole extraction over one open; the chip's port nets join
# the pad and the bond pad by touching pins alone, so their faults are allowed
proc pnr_extract_chip {} {
    extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules -allow_connection_faults
}

# the ECO's repair for the fill margin: laypnr prices slack against area and
# stopped after eight resizes at its default, with 9% of the core free
proc pnr_eco_setup {} {
    set_opt_config -area_per_period 20
}
