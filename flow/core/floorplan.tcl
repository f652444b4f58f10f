source flow/geometry.tcl

set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
read_lef $platform/lef/sg13g2_tech.lef
read_lef $platform/lef/sg13g2_stdcell.lef
source flow/common/corners.tcl
read_verilog build/core/synth.v
link_design cbe_core

# Die and rows
# The partition is placed in its own coordinates, and its outline is a whole number of rows and sites,
# so the rows cover the die with no margin.
initialize_floorplan -site CoreSite \
    -die_area [list 0 0 $partition_width $partition_height] \
    -core_area [list 0 0 $partition_width $partition_height]

# Tracks
# Metal1 to Metal5 follow the cells' grid of 0.48 um sites and 0.42 um pin pitch. The platform's own
# tracks miss that grid and slow the router.
foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
    make_tracks $layer -x_offset 0 -x_pitch 0.48 -y_offset 0 -y_pitch 0.42
}
make_tracks TopMetal1 -x_offset 1.64 -x_pitch 2.28 -y_offset 1.64 -y_pitch 2.28

# Synthesis buffers
# ABC buffers for its own load model. Repair after placement buffers the real wires instead.
remove_buffers

# Macro row positions
# Rows run west to east with the count macro after the first half of the codeword macros. The pin gap
# for the cell and mask streams lies on the count macro's east side, all other gaps are macro_gap wide.
proc bus_width {name} {
    set width 0
    while {[[ord::get_db_block] findBTerm "$name\[$width\]"] ne "NULL"} {
        incr width
    }
    return $width
}
set slots [bus_width code_a_men]
set count_position [expr {$slots / 2}]
set x [expr {$core_margin + $macro_side_gap - $partition_x}]
set codeword_x {}
for {set position 0} {$position <= $slots} {incr position} {
    if {$position == $count_position} {
        set count_x $x
        set x [expr {$x + $count_width + $pin_gap}]
        set stream_gap_x [expr {$count_x + $count_width}]
    } else {
        lappend codeword_x $x
        set x [expr {$x + $codeword_width + $macro_gap}]
    }
}

# Macro pin offsets
# The SRAM LEFs are read into a scratch database, so the partition's database gains no masters.
set library [odb::dbDatabase_create]
odb::read_lef $library $platform/lef/sg13g2_tech.lef
set sram_dir $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lef
set pin_offset {}
foreach {kind master} {codeword RM_IHPSG13_1P_512x64_c2_bm_bist count RM_IHPSG13_1P_512x16_c2_bm_bist} {
    odb::read_lef $library $sram_dir/$master.lef
    foreach mterm [[$library findMaster $master] getMTerms] {
        set box [$mterm getBBox]
        dict set pin_offset $kind [$mterm getName] [expr {([$box xMin] + [$box xMax]) / 2000.0}]
    }
}
odb::dbDatabase_destroy $library

# Pin placement on free tracks
# A pin goes to the free Metal2 track nearest its target x, or the free Metal3 track nearest its target y
# on the east edge. North and south pins sit under or above the macro pin they connect to.
set track_x 0.48
set track_y 0.42
set pin_length 1.0
set used {}
proc place_on_track {name edge target} {
    global used track_x track_y pin_length partition_width partition_height
    set pitch [expr {$edge eq "east" ? $track_y : $track_x}]
    set track [expr {round($target / $pitch)}]
    for {set step 0} {1} {incr step} {
        foreach candidate [list [expr {$track + $step}] [expr {$track - $step}]] {
            if {![dict exists $used $edge $candidate]} break
        }
        if {![dict exists $used $edge $candidate]} break
    }
    dict set used $edge $candidate $name
    set position [expr {$candidate * $pitch}]
    set inset [expr {$pin_length / 2}]
    switch $edge {
        north {place_pin -pin_name $name -layer Metal2 -pin_size [list 0.2 $pin_length] \
            -location [list $position [expr {$partition_height - $inset}]]}
        south {place_pin -pin_name $name -layer Metal2 -pin_size [list 0.2 $pin_length] \
            -location [list $position $inset]}
        east {place_pin -pin_name $name -layer Metal3 -pin_size [list $pin_length 0.2] \
            -location [list [expr {$partition_width - $inset}] $position]}
    }
}

# Codeword and count macro pins
set kit_pins {men A_MEN wen A_WEN ren A_REN}
foreach {group edge} {a north b south} {
    for {set k 0} {$k < $slots} {incr k} {
        set base [lindex $codeword_x $k]
        foreach {port macro_pin} $kit_pins {
            place_on_track "code_${group}_${port}\[$k\]" $edge [expr {$base + [dict get $pin_offset codeword $macro_pin]}]
        }
        for {set i 0} {$i < 9} {incr i} {
            set target [expr {$base + [dict get $pin_offset codeword "A_ADDR\[$i\]"]}]
            place_on_track "code_${group}_addr\[[expr {$k * 9 + $i}]\]" $edge $target
        }
        for {set i 0} {$i < 64} {incr i} {
            set bit [expr {$k * 64 + $i}]
            place_on_track "code_${group}_din\[$bit\]" $edge [expr {$base + [dict get $pin_offset codeword "A_DIN\[$i\]"]}]
            place_on_track "code_${group}_dout\[$bit\]" $edge [expr {$base + [dict get $pin_offset codeword "A_DOUT\[$i\]"]}]
        }
    }
    foreach {port macro_pin} $kit_pins {
        place_on_track "count_${group}_${port}" $edge [expr {$count_x + [dict get $pin_offset count $macro_pin]}]
    }
    for {set i 0} {$i < 9} {incr i} {
        place_on_track "count_${group}_addr\[$i\]" $edge [expr {$count_x + [dict get $pin_offset count "A_ADDR\[$i\]"]}]
    }
    for {set i 0} {$i < 5} {incr i} {
        place_on_track "count_${group}_din\[$i\]" $edge [expr {$count_x + [dict get $pin_offset count "A_DIN\[$i\]"]}]
        place_on_track "count_${group}_dout\[$i\]" $edge [expr {$count_x + [dict get $pin_offset count "A_DOUT\[$i\]"]}]
    }
}

# Cell and mask streams in the pin gap
# clk takes the middle of the north group, so the tree starts at the control column.
set north_pins {}
for {set i 0} {$i < 12} {incr i} {
    lappend north_pins "s_axis_cell_tdata\[$i\]"
}
lappend north_pins s_axis_cell_tuser s_axis_cell_tvalid clk s_axis_cell_tready
for {set i 12} {$i < 24} {incr i} {
    lappend north_pins "s_axis_cell_tdata\[$i\]"
}
set south_pins {}
for {set i 0} {$i < 8} {incr i} {
    lappend south_pins "m_axis_mask_tdata\[$i\]"
}
lappend south_pins m_axis_mask_tuser m_axis_mask_tlast m_axis_mask_tvalid m_axis_mask_tready
# The stream pins take every third track, so that global routing sees no overflow over them.
set stream_pitch [expr {3 * $track_x}]
set gap_centre [expr {$stream_gap_x + $pin_gap / 2}]
foreach {edge pins} [list north $north_pins south $south_pins] {
    set first [expr {$gap_centre - ([llength $pins] - 1) * $stream_pitch / 2}]
    foreach name $pins {
        place_on_track $name $edge $first
        set first [expr {$first + $stream_pitch}]
    }
}

# Scan ports
# Each chain runs through its own band of the partition's height, so its ports sit at the band's middle.
set chains [bus_width scan_in]
for {set i 0} {$i < $chains} {incr i} {
    set middle [expr {($i + 0.5) * $partition_height / $chains}]
    place_on_track "scan_in\[$i\]" east [expr {$middle + 2 * $track_y}]
    place_on_track "scan_out\[$i\]" east [expr {$middle - 2 * $track_y}]
}

# Control, settings and test pins on the east edge
set east_pins {rst_n test_mode scan_en close drained settings_pending settings_load frame_start sweep_next}
for {set i 0} {$i < [bus_width settings]} {incr i} {
    lappend east_pins "settings\[$i\]"
}
set east_pitch [expr {$partition_height / ([llength $east_pins] + 1)}]
set y $east_pitch
foreach name $east_pins {
    place_on_track $name east $y
    set y [expr {$y + $east_pitch}]
}

# Every port placed
foreach bterm [[ord::get_db_block] getBTerms] {
    if {[llength [$bterm getBPins]] == 0} {
        error "port [$bterm getName] has no place"
    }
}

# Control column
# The control column is drawn under the count macros by its pins alone: the cell and mask streams and
# both count macros' pins sit there, and each slice is drawn to its own macros' pins. We use no region,
# because the placer would fence every other cell out of it and the repair buffers of the long nets to
# the east edge would join no group. The issue unit still drifts some hundreds of microns east, towards
# its power-down and settings handshake pins.

write_db build/core/2_floorplan.odb
