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
