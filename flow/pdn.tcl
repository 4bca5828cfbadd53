source flow/settings.tcl
source flow/load.tcl

load_stage 3_scan_swap

# supplies of cells and memories
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
foreach pin $sram_supply_pins {
    add_global_connection -net VDD -inst_pattern .* -pin_pattern "^[string map {! \\!} $pin]\$" -power
}
foreach pin $sram_ground_pins {
    add_global_connection -net VSS -inst_pattern .* -pin_pattern "^[string map {! \\!} $pin]\$" -ground
}
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# cell grid: Metal1 rails under TopMetal1 straps, which are the partition's supply pins
define_pdn_grid -name core -voltage_domains CORE -pins $core_strap_layer
add_pdn_stripe -grid core -layer Metal1 -width $rail_width -followpins
add_pdn_stripe -grid core -layer $core_strap_layer -width $core_strap_width \
    -pitch $core_strap_pitch -offset $core_strap_offset
add_pdn_connect -grid core -layers [list Metal1 $core_strap_layer]

# memory grids: Metal5 straps across each macro join its Metal4 supply pins to TopMetal1
foreach inst [macro_instances] {
    set name [$inst getName]
    define_pdn_grid -name "sram_$name" -voltage_domains CORE -macro -instances $name \
        -grid_over_boundary
    add_pdn_stripe -grid "sram_$name" -layer $sram_strap_layer -width $sram_strap_width \
        -pitch $sram_strap_pitch -offset [expr {$sram_strap_pitch / 2}]
    add_pdn_connect -grid "sram_$name" -layers [list Metal4 $sram_strap_layer]
    add_pdn_connect -grid "sram_$name" -layers [list $sram_strap_layer $core_strap_layer]
}

pdngen

check_power_grid -net VDD
check_power_grid -net VSS
save_stage 4_pdn
