# Pin order of the top: each port with its edge, layer and the centre of its pin, in microns

read_db $::env(HANDOFF_DATABASE)
set block [ord::get_db_block]
set die [$block getDieArea]
set micron [expr {double([$block getDbUnitsPerMicron])}]

set rows {}
foreach bterm [$block getBTerms] {
    foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
            set x [expr {([$box xMin] + [$box xMax]) / 2}]
            set y [expr {([$box yMin] + [$box yMax]) / 2}]

            # Edge nearest the pin
            set distances [list \
                north [expr {[$die yMax] - [$box yMax]}] south [expr {[$box yMin] - [$die yMin]}] \
                east [expr {[$die xMax] - [$box xMax]}] west [expr {[$box xMin] - [$die xMin]}]]
            set edge north
            foreach {side distance} $distances {
                if {$distance < [dict get $distances $edge]} { set edge $side }
            }

            # Along the edge, west to east or south to north
            set along [expr {$edge in {north south} ? $x : $y}]
            lappend rows [list $edge $along [$bterm getName] [string tolower [$bterm getIoType]] \
                [[$box getTechLayer] getName] [format %.3f [expr {$x / $micron}]] [format %.3f [expr {$y / $micron}]]]
        }
    }
}

set order {north 0 east 1 south 2 west 3}
file mkdir [file dirname $::env(HANDOFF_PIN_ORDER)]
set output [open $::env(HANDOFF_PIN_ORDER) w]
puts $output "port,direction,edge,layer,x_um,y_um"
foreach row [lsort -command {apply {{a b} {
    upvar #0 order order
    set by_edge [expr {[dict get $order [lindex $a 0]] - [dict get $order [lindex $b 0]]}]
    if {$by_edge != 0} { return $by_edge }
    return [expr {[lindex $a 1] < [lindex $b 1] ? -1 : [lindex $a 1] > [lindex $b 1]}]
}}} $rows] {
    lassign $row edge along name direction layer x y
    puts $output [join [list $name $direction $edge $layer $x $y] ,]
}
close $output
puts "[llength $rows] pins, die [expr {[$die xMax] / $micron}] x [expr {[$die yMax] / $micron}] um"
