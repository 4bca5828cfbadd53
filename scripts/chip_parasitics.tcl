source flow/settings.tcl
if {[file exists tools/pnr_hooks.tcl]} {
    source tools/pnr_hooks.tcl
}

set out_dir $::env(FLAT_DIR)

read_lef $::env(TECH_LEF)
read_lef $::env(STDCELL_LEF)
read_lef $::env(IO_LEF)
read_lef $::env(BONDPAD_LEF)
read_lef $::env(PARTITION_LEF)
read_db $::env(FLAT_CHIP_DB)

# Every signal net must carry metal, except the port nets, whose pad pin and
# bond pad pin touch without a wire. Extraction takes those for opens, so it
# is told to keep them, and any other net without a wire stops the run here.
set block [ord::get_db_block]
set port_nets 0
foreach net [$block getNets] {
    if {[$net getSigType] ne "SIGNAL" || [$net getWire] ne "NULL"} {
        continue
    }
    set iterms [$net getITerms]
    set bterms [$net getBTerms]
    if {[llength $iterms] + [llength $bterms] < 2} {
        continue
    }
    foreach iterm $iterms {
        set master [[$iterm getInst] getMaster]
        if {![regexp {^(PAD|COVER)} [$master getType]]} {
            error "net [$net getName] has no wire and reaches [[$iterm getInst] getName] ([$master getName])"
        }
    }
    if {[llength $bterms] != 1} {
        error "net [$net getName] has no wire and is no port net"
    }
    incr port_nets
}
puts "chip parasitics: $port_nets port nets join a pad to its bond pad without a wire"

if {[info procs pnr_extract_chip] ne ""} {
    pnr_extract_chip
} else {
    extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
}
set nominal [file join $out_dir radome_fsi.spef]
write_spef $nominal

# the corners scale the capacitance as the partition's SPEFs do
foreach corner {slow typ fast} {
    set input [open $nominal]
    set output [open [file join $out_dir radome_fsi_$corner.spef] w]
    set scale [dict get $rc_spread $corner]
    while {[gets $input line] >= 0} {
        if {[string match {\*C_UNIT *} $line]} {
            set line [format "*C_UNIT %g PF" [expr {[lindex $line 1] * $scale}]]
        }
        puts $output $line
    }
    close $input
    close $output
}
