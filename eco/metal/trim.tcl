# Trimming a routed net back from a pin that left it
# The router writes each net as separate paths, so a net is read path by path, the paths from the pin
# back to the first junction or remaining pin are dropped, and the rest is written back as it was. The
# net keeps every other shape, so its masks change only where the branch was.

proc wire_paths {wire} {
    set decoder [odb::dbWireDecoder]
    $decoder begin $wire
    set paths {}
    set path {}
    while {1} {
        set opcode [$decoder next]
        if {$opcode == $odb::dbWireDecoder_END_DECODE} break
        switch -- $opcode [list \
            $odb::dbWireDecoder_PATH {
                if {[llength $path]} { lappend paths $path }
                set path [list [$decoder getLayer] [$decoder getWireType] "" {}]
            } \
            $odb::dbWireDecoder_POINT {
                lset path 3 end+1 [concat P [$decoder getPoint]]
            } \
            $odb::dbWireDecoder_POINT_EXT {
                lset path 3 end+1 [concat E [$decoder getPoint_ext]]
            } \
            $odb::dbWireDecoder_TECH_VIA {
                lset path 3 end+1 [list T [$decoder getTechVia]]
            } \
            $odb::dbWireDecoder_VIA {
                lset path 3 end+1 [list V [$decoder getVia]]
            } \
            $odb::dbWireDecoder_RECT {
                # getRect has no Tcl binding, so the patch's four offsets are read from the wire's data.
                set first [$decoder getJunctionId]
                lset path 3 end+1 [concat R [lmap offset {0 1 2 3} { $wire getData [expr {$first + $offset}] }]]
            } \
            $odb::dbWireDecoder_ITERM {
                lset path 3 end+1 [list I [$decoder getITerm]]
            } \
            $odb::dbWireDecoder_RULE {
                lset path 2 [$decoder getRule]
            } \
            default { error "wire of [[$wire getNet] getName]: opcode $opcode is not handled" } \
        ]
    }
    if {[llength $path]} { lappend paths $path }
    return $paths
}

# The points of a path, each with its layer, and its segments, each as layer and box
proc path_geometry {path} {
    lassign $path layer - - items
    set points {}
    set segments {}
    set last {}
    foreach item $items {
        switch [lindex $item 0] {
            P - E {
                set point [list [lindex $item 1] [lindex $item 2] [$layer getName]]
                if {[llength $last]} {
                    lassign $last x0 y0
                    lassign $point x1 y1
                    lappend segments [list [$layer getName] [expr {min($x0, $x1)}] [expr {min($y0, $y1)}] \
                        [expr {max($x0, $x1)}] [expr {max($y0, $y1)}]]
                }
                lappend points $point
                set last $point
            }
            T - V {
                set via [lindex $item 1]
                set top [$via getTopLayer]
                if {[$top getName] eq [$layer getName]} { set top [$via getBottomLayer] }
                set layer $top
                lassign $last x y
                set last [list $x $y [$layer getName]]
                lappend points $last
            }
        }
    }
    return [list $points $segments]
}

proc touches {geometry vertex} {
    lassign $geometry points segments
    if {$vertex in $points} { return 1 }
    lassign $vertex x y layer
    foreach segment $segments {
        lassign $segment segment_layer x0 y0 x1 y1
        if {$segment_layer eq $layer && $x >= $x0 && $x <= $x1 && $y >= $y0 && $y <= $y1} { return 1 }
    }
    return 0
}

proc in_box {vertex boxes} {
    lassign $vertex x y layer
    foreach box $boxes {
        lassign $box box_layer x0 y0 x1 y1
        if {($box_layer eq "" || $box_layer eq $layer) && $x >= $x0 && $x <= $x1 && $y >= $y0 && $y <= $y1} { return 1 }
    }
    return 0
}

# Pin boxes of an instance pin, as layer and box in the block's coordinates. The box of all its shapes
# stands for each layer that the pin has shapes on.
proc pin_boxes {iterm} {
    set box [$iterm getBBox]
    set layers {}
    foreach mpin [[$iterm getMTerm] getMPins] {
        foreach shape [$mpin getGeometry] {
            if {![$shape isVia]} { dict set layers [[$shape getTechLayer] getName] 1 }
        }
    }
    return [lmap layer [dict keys $layers] { list $layer [$box xMin] [$box yMin] [$box xMax] [$box yMax] }]
}

# Drops the paths that lead from the pin to the rest of the net, before the pin leaves it. The walk stops at a junction,
# inside another path's segment, and at any pin still on the net. Returns the number of paths dropped.
proc trim_branch {net removed_iterm} {
    set wire [$net getWire]
    if {$wire eq "NULL"} { return 0 }
    set paths [wire_paths $wire]
    set geometries [lmap path $paths { path_geometry $path }]
    set start [pin_boxes $removed_iterm]
    set stops {}
    foreach iterm [$net getITerms] {
        if {$iterm eq $removed_iterm} continue
        lappend stops {*}[lmap box [pin_boxes $iterm] { linsert [lrange $box 1 end] 0 "" }]
    }

    set dropped {}
    set frontier {}
    foreach geometry $geometries index [lsearch -all $paths *] {
        foreach vertex [lindex $geometry 0] {
            if {[in_box $vertex $start]} { lappend frontier $vertex }
        }
    }
    while {[llength $frontier]} {
        set frontier [lassign $frontier vertex]
        if {[in_box $vertex $stops]} continue
        set touching {}
        foreach geometry $geometries index [lsearch -all $paths *] {
            if {$index ni $dropped && [touches $geometry $vertex]} { lappend touching $index }
        }
        if {[llength $touching] != 1} continue
        set index [lindex $touching 0]
        if {$vertex ni [lindex $geometries $index 0]} continue
        lappend dropped $index
        foreach other [lindex $geometries $index 0] {
            if {$other ne $vertex} { lappend frontier $other }
        }
    }

    # A patch whose point no kept path reaches goes with the branch.
    foreach path $paths geometry $geometries index [lsearch -all $paths *] {
        if {$index in $dropped || [lsearch -index 0 [lindex $path 3] R] < 0} continue
        set anchor [lindex $geometry 0 0]
        set reached 0
        foreach other $geometries other_index [lsearch -all $paths *] {
            if {$other_index != $index && $other_index ni $dropped && [touches $other $anchor]} { set reached 1 }
        }
        if {!$reached} { lappend dropped $index }
    }
    if {![llength $dropped]} { return 0 }

    odb::dbWire_destroy $wire
    set wire [odb::dbWire_create $net]
    set encoder [odb::dbWireEncoder]
    $encoder begin $wire
    foreach path $paths index [lsearch -all $paths *] {
        if {$index in $dropped} continue
        lassign $path layer type rule items
        if {$rule ne ""} {
            $encoder newPath $layer $type $rule
        } else {
            $encoder newPath $layer $type
        }
        foreach item $items {
            switch [lindex $item 0] {
                P {
                    lassign $item - x y
                    $encoder addPoint $x $y
                }
                E {
                    lassign $item - x y extension
                    # With three arguments the binding takes the int overload, which is the extension.
                    $encoder addPoint $x $y $extension
                }
                T { $encoder addTechVia [lindex $item 1] }
                V { $encoder addVia [lindex $item 1] }
                R { $encoder addRect {*}[lrange $item 1 4] }
                I { $encoder addITerm [lindex $item 1] }
            }
        }
    }
    $encoder end
    return [llength $dropped]
}
