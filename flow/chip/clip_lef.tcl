# usage: tclsh flow/chip/clip_lef.tcl IN.lef OUT.lef
# The abstract blocks each layer with one rectangle that covers the edge pins, so the
# router finds no access to them. Along an edge with pins on its layer the obstruction
# is split round the pins. It keeps its reach past the outline (up to 0.63 um), since
# the partition's grid and vias do stick out that far in its GDS.
lassign $argv in_file out_file
set in [open $in_file]
set text [read $in]
close $in

set reach 2.0
set opening 0.5
set epsilon 0.001
regexp {SIZE\s+([0-9.]+)\s+BY\s+([0-9.]+)} $text -> width height

# edge pins by layer
set pin_rects {}
set pin_layer ""
set in_pin 0
foreach line [split $text \n] {
    if {[regexp {^\s*PIN\s+(\S+)} $line]} {
        set in_pin 1
    } elseif {[regexp {^\s*USE\s+(POWER|GROUND)} $line]} {
        set in_pin 0
    } elseif {$in_pin && [regexp {^\s*LAYER\s+(\S+)} $line -> pin_layer]} {
    } elseif {$in_pin && [regexp {^\s*RECT\s+([-0-9.]+)\s+([-0-9.]+)\s+([-0-9.]+)\s+([-0-9.]+)} $line -> x1 y1 x2 y2]} {
        dict lappend pin_rects $pin_layer [list $x1 $y1 $x2 $y2]
    } elseif {[regexp {^\s*END\s+\S+} $line]} {
        set in_pin 0
    }
}

# obstruction pieces between the pins of one edge, as {low high} along the edge
proc edge_pieces {length pins} {
    set pieces {}
    set start 0.0
    foreach pin [lsort -real -index 0 $pins] {
        lassign $pin low high
        if {$low - $::opening > $start} {
            lappend pieces [list $start [expr {$low - $::opening}]]
        }
        set start [expr {max($start, $high + $::opening)}]
    }
    if {$start < $length} {
        lappend pieces [list $start $length]
    }
    return $pieces
}

proc obstruction_rects {layer bounds} {
    global width height reach epsilon pin_rects
    lassign $bounds left bottom right top
    set south {}
    set north {}
    set west {}
    set east {}
    if {[dict exists $pin_rects $layer]} {
        foreach rect [dict get $pin_rects $layer] {
            lassign $rect x1 y1 x2 y2
            if {$y1 <= $epsilon} {lappend south [list $x1 $x2]}
            if {$y2 >= $height - $epsilon} {lappend north [list $x1 $x2]}
            if {$x1 <= $epsilon} {lappend west [list $y1 $y2]}
            if {$x2 >= $width - $epsilon} {lappend east [list $y1 $y2]}
        }
    }
    set x1 [expr {[llength $west] ? $reach : $left}]
    set y1 [expr {[llength $south] ? $reach : $bottom}]
    set x2 [expr {[llength $east] ? $width - $reach : $right}]
    set y2 [expr {[llength $north] ? $height - $reach : $top}]
    set rects [list [list $x1 $y1 $x2 $y2]]
    if {[llength $south]} {
        foreach piece [edge_pieces $width $south] {
            lappend rects [list [lindex $piece 0] $bottom [lindex $piece 1] $reach]
        }
    }
    if {[llength $north]} {
        foreach piece [edge_pieces $width $north] {
            lappend rects [list [lindex $piece 0] [expr {$height - $reach}] [lindex $piece 1] $top]
        }
    }
    if {[llength $west]} {
        foreach piece [edge_pieces $height $west] {
            lappend rects [list $left [lindex $piece 0] $reach [lindex $piece 1]]
        }
    }
    if {[llength $east]} {
        foreach piece [edge_pieces $height $east] {
            lappend rects [list [expr {$width - $reach}] [lindex $piece 0] $right [lindex $piece 1]]
        }
    }
    return $rects
}

# extent of each layer's obstruction as written
set bounds {}
set in_obstruction 0
foreach line [split $text \n] {
    if {[regexp {^\s*OBS\s*$} $line]} {
        set in_obstruction 1
    } elseif {$in_obstruction && [regexp {^\s*END\s*$} $line]} {
        set in_obstruction 0
    } elseif {$in_obstruction && [regexp {^\s*LAYER\s+(\S+)} $line -> layer]} {
        dict set bounds $layer [list 0.0 0.0 $width $height]
    } elseif {$in_obstruction && [regexp {^\s*RECT\s+([-0-9.]+)\s+([-0-9.]+)\s+([-0-9.]+)\s+([-0-9.]+)} $line -> x1 y1 x2 y2]} {
        lassign [dict get $bounds $layer] left bottom right top
        dict set bounds $layer [list [expr {min($left, $x1)}] [expr {min($bottom, $y1)}] [expr {max($right, $x2)}] [expr {max($top, $y2)}]]
    }
}

# rewrite the obstructions, one set of rectangles a layer
set lines {}
set in_obstruction 0
foreach line [split $text \n] {
    if {[regexp {^\s*OBS\s*$} $line]} {
        set in_obstruction 1
        lappend lines $line
        continue
    }
    if {$in_obstruction && [regexp {^\s*END\s*$} $line]} {
        set in_obstruction 0
    } elseif {$in_obstruction && [regexp {^\s*LAYER\s+(\S+)} $line -> layer]} {
        lappend lines $line
        foreach rect [obstruction_rects $layer [dict get $bounds $layer]] {
            lappend lines [format "     RECT  %.3f %.3f %.3f %.3f ;" {*}$rect]
        }
        continue
    } elseif {$in_obstruction} {
        continue
    }
    lappend lines $line
}

set out [open $out_file w]
puts -nonewline $out [join $lines \n]
close $out
