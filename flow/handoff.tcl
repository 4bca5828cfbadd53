# netlists of a finished layout, with and without its physical-only cells
foreach lef $::env(HANDOFF_LEFS) {
    read_lef $lef
}
read_db $::env(HANDOFF_DB)

# physical only: fillers, taps, end caps, antenna diodes, pad fillers and
# corners, bond pads, and core cells without a signal pin such as decaps
set physical_types {CORE_SPACER CORE_WELLTAP CORE_ANTENNACELL ENDCAP* PAD_SPACER COVER COVER_BUMP}
set physical_masters {}
set physical_count 0
foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    set type [$master getType]
    set physical 0
    foreach pattern $physical_types {
        if {[string match $pattern $type]} {
            set physical 1
        }
    }
    if {!$physical && [string match CORE* $type]} {
        set physical 1
        foreach mterm [$master getMTerms] {
            if {[$mterm getSigType] in {SIGNAL CLOCK}} {
                set physical 0
            }
        }
    }
    if {$physical} {
        dict incr physical_masters [$master getName]
        incr physical_count
    }
}
dict for {name count} $physical_masters {
    puts "handoff: physical only, $count x $name"
}
puts "handoff: $physical_count physical-only instances of [llength [[ord::get_db_block] getInsts]]"

write_verilog $::env(HANDOFF_PHYSICAL_NETLIST)
write_verilog -remove_cells [dict keys $physical_masters] $::env(HANDOFF_NETLIST)
