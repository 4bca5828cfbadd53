source flow/settings.tcl
source flow/load.tcl

set out_dir $::env(FILL_DIR)
set build_dir $out_dir

read_lefs
read_db $::env(FILL_DB)
set block [ord::get_db_block]
set tech [[$block getDataBase] getTech]

# The chip's fill is drawn as one grounded special net. Floating fill lies
# between this and no fill at all, so the two extractions bracket it.
set fill_net [odb::dbNet_create $block FILL_GROUND]
$fill_net setSpecial
$fill_net setSigType GROUND
set fill_wire [odb::dbSWire_create $fill_net ROUTED]

set boxes 0
set counts {}
set input [open $::env(FILL_SHAPES)]
while {[gets $input line] >= 0} {
    if {[string match #* $line] || $line eq ""} {
        continue
    }
    if {[llength $line] != 5 || ![string is integer -strict [lindex $line 1]]} {
        error "unparsed fill line: $line"
    }
    lassign $line layer_name x_min y_min x_max y_max
    set layer [$tech findLayer $layer_name]
    if {$layer eq "NULL" || $layer eq ""} {
        error "unknown fill layer $layer_name"
    }
    odb::dbSBox_create $fill_wire $layer $x_min $y_min $x_max $y_max NONE
    dict incr counts $layer_name
    incr boxes
}
close $input
if {$boxes == 0} {
    error "no fill in $::env(FILL_SHAPES)"
}
dict for {layer_name count} $counts {
    puts "fill: $count boxes on $layer_name"
}
puts "fill: $boxes boxes on net FILL_GROUND"

read_extracted_parasitics fill {slow typ fast}
