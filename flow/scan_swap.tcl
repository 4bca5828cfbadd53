source flow/settings.tcl
source flow/load.tcl

load_stage 2_floorplan

set block [ord::get_db_block]
set db [ord::get_db]

proc port_net {name} {
    set bterm [[ord::get_db_block] findBTerm $name]
    if {$bterm eq "NULL"} {
        error "port $name not found"
    }
    set net [$bterm getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create [ord::get_db_block] $name]
        $bterm connect $net
    }
    return $net
}

set scan_enable [port_net $scan_enable_port]

# swap each flop for its scan twin, keeping name and connections
set swapped 0
foreach inst [$block getInsts] {
    set master_name [[$inst getMaster] getName]
    if {![dict exists $scan_twins $master_name]} {
        continue
    }
    set twin [$db findMaster [dict get $scan_twins $master_name]]
    set name [$inst getName]
    set connections {}
    foreach iterm [$inst getITerms] {
        if {[$iterm getNet] ne "NULL"} {
            lappend connections [[$iterm getMTerm] getName] [$iterm getNet]
        }
    }
    odb::dbInst_destroy $inst
    set scan_inst [odb::dbInst_create $block $twin $name]
    foreach {pin net} $connections {
        [$scan_inst findITerm $pin] connect $net
    }
    incr swapped
}

# every scan cell shifts on the scan enable; until stitching each one holds its own value
set scan_count 0
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ni $scan_cells} {
        continue
    }
    set enable_pin [$inst findITerm SCE]
    $enable_pin disconnect
    $enable_pin connect $scan_enable
    set data_pin [$inst findITerm SCD]
    set hold_net [[$inst findITerm Q] getNet]
    if {$hold_net eq "NULL"} {
        set hold_net $scan_enable
    }
    $data_pin disconnect
    $data_pin connect $hold_net
    incr scan_count
}
puts "scan swap: $swapped flops swapped, $scan_count scan cells"

set plain [list]
foreach inst [$block getInsts] {
    if {[dict exists $scan_twins [[$inst getMaster] getName]]} {
        lappend plain [$inst getName]
    }
}
if {[llength $plain] > 0} {
    error "flops without scan: [lrange $plain 0 9]"
}

report_design_area
save_stage 3_scan_swap
