# Spare cells of release 1.3 on a routed database of either level
# Each module of eco/spare/plan.tcl goes to its centre with every other cell locked, its inputs tied low
# through tie cells of its own, its outputs open. Only the new tie nets are routed, incrementally.

source eco/spare/plan.tcl
set level $::env(SPARE_LEVEL)
set reports $::env(SPARE_REPORTS)
file mkdir $reports
read_db $::env(SPARE_START)
source eco/common.tcl
set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]
set log [open $reports/insert.txt w]

proc note {text} {
    global log
    puts $text
    puts $log $text
}

proc um {value} {
    global dbu
    return [expr {round($value * $dbu)}]
}

# Module centres
set core_area [$block getCoreArea]
set core_x0 [$core_area xMin]
set core_y0 [$core_area yMin]
set core_x1 [$core_area xMax]
set core_y1 [$core_area yMax]
set centres {}
if {$level eq "core"} {
    set pitch_x [expr {($core_x1 - $core_x0) / double($spare_core_columns)}]
    set pitch_y [expr {($core_y1 - $core_y0) / double($spare_core_rows)}]
    for {set row 0} {$row < $spare_core_rows} {incr row} {
        for {set column 0} {$column < $spare_core_columns} {incr column} {
            lappend centres [list [expr {round($core_x0 + ($column + 0.5) * $pitch_x)}] \
                [expr {round($core_y0 + ($row + 0.5) * $pitch_y)}]]
        }
    }
} elseif {$level eq "top"} {
    set partition [$block findInst u_core]
    if {$partition eq "NULL"} { error "no partition instance u_core" }
    set box [$partition getBBox]
    set south_top $core_y0
    set north_bottom $core_y1
    set row_x0 $core_x1
    set row_x1 $core_x0
    foreach inst [$block getInsts] {
        if {![[$inst getMaster] isBlock] || $inst eq $partition} continue
        set macro [$inst getBBox]
        if {[$macro yMax] <= [$box yMin]} { set south_top [expr {max($south_top, [$macro yMax])}] }
        if {[$macro yMin] >= [$box yMax]} { set north_bottom [expr {min($north_bottom, [$macro yMin])}] }
        set row_x0 [expr {min($row_x0, [$macro xMin])}]
        set row_x1 [expr {max($row_x1, [$macro xMax])}]
    }
    set pitch_x [expr {($row_x1 - $row_x0) / double($spare_top_channel_modules)}]
    foreach y [list [expr {($south_top + [$box yMin]) / 2}] [expr {([$box yMax] + $north_bottom) / 2}]] {
        for {set column 0} {$column < $spare_top_channel_modules} {incr column} {
            lappend centres [list [expr {round($row_x0 + ($column + 0.5) * $pitch_x)}] $y]
        }
    }

    # The east block starts 30.24 um east of the partition, and the gap holds no cells.
    set east_x [expr {([$box xMax] + [um 30.24] + $core_x1) / 2}]
    set pitch_y [expr {([$box yMax] - [$box yMin]) / double($spare_top_east_modules)}]
    for {set row 0} {$row < $spare_top_east_modules} {incr row} {
        lappend centres [list $east_x [expr {round([$box yMin] + ($row + 0.5) * $pitch_y)}]]
    }
} else {
    error "SPARE_LEVEL is core or top, not $level"
}
note "$level: [llength $centres] modules"

set before [cell_snapshot]
set fill_cells [expr {$level eq "core" ? {sg13g2_fill_2 sg13g2_fill_1} : {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}}]
if {$level eq "core"} {
    set_routing_layers -signal Metal2-Metal5 -clock Metal2-Metal5
    set_global_routing_layer_adjustment Metal2 0.65
    set_global_routing_layer_adjustment Metal3 0.5
    set_global_routing_layer_adjustment Metal4-Metal5 0.15
} else {
    set_routing_layers -signal Metal2-TopMetal1 -clock Metal2-TopMetal1
}
remove_fillers
global_route -start_incremental

# Modules
# The cells start side by side on two rows at the centre, so that legalising moves each only to the
# nearest free sites. Inputs go to the module's tie cells in order, eight to a tie cell.
set row_height [[lindex [$block getRows] 0] getSite]
set row_height [$row_height getHeight]
set tie_master [$db findMaster $spare_tie]
set spares {}
set tie_cells {}
set index 0
foreach centre $centres {
    lassign $centre x y
    set module [format %02d $index]
    set cells {}
    set counts {}
    foreach {role master count} $spare_module {
        for {set k 0} {$k < $count} {incr k} {
            dict incr counts $role
            set name spare_${module}_${role}_[expr {[dict get $counts $role] - 1}]
            set inst [odb::dbInst_create $block [$db findMaster $master] $name]
            if {$inst eq "NULL"} { error "could not create $name" }
            lappend cells $inst
        }
    }

    set inputs {}
    foreach inst $cells {
        foreach iterm [$inst getITerms] {
            if {[$iterm isInputSignal]} { lappend inputs $iterm }
        }
    }
    set ties [expr {int(ceil([llength $inputs] / double($spare_tie_fanout)))}]
    for {set k 0} {$k < $ties} {incr k} {
        set tie [odb::dbInst_create $block $tie_master spare_${module}_tie_$k]
        set net [odb::dbNet_create $block spare_${module}_tie_net_$k]
        [$tie findITerm L_LO] connect $net
        foreach iterm [lrange $inputs [expr {$k * $spare_tie_fanout}] [expr {($k + 1) * $spare_tie_fanout - 1}]] {
            $iterm connect $net
        }
        $net setDoNotTouch 1
        lappend cells $tie
        lappend tie_cells $tie
    }

    set width 0
    foreach inst $cells { incr width [[$inst getMaster] getWidth] }
    set cursor [expr {$x - $width / 4}]
    set start $cursor
    set row 0
    foreach inst $cells {
        if {$row == 0 && $cursor - $start > $width / 2} {
            set row 1
            set cursor $start
        }
        $inst setLocation $cursor [expr {$y + $row * $row_height}]
        $inst setPlacementStatus PLACED
        incr cursor [[$inst getMaster] getWidth]
    }
    foreach inst $cells { lappend spares $inst }
    note [format "module %s: centre %.2f %.2f um, %d cells, %d inputs on %d tie cells" $module \
        [expr {$x / double($dbu)}] [expr {$y / double($dbu)}] [llength $cells] [llength $inputs] $ties]
    incr index
}

legalize_changed $before
set moved 0
foreach inst [$block getInsts] {
    if {![unchanged $before $inst] && ![string match spare_* [$inst getName]]} { incr moved }
}
if {$moved} { error "$moved cells of the start database moved or changed while legalising" }
set spare_count [expr {[llength $spares] - [llength $tie_cells]}]
note "spares: $spare_count cells and [llength $tie_cells] tie cells"

# Routing
# Only the tie nets are new. Every other net keeps its wires, and the router takes up a neighbour only
# where a tie net cannot get through without it.
global_route -end_incremental -congestion_report_file $reports/insert_congestion.rpt
filler_placement $fill_cells
global_connect
check_placement -verbose
detailed_route -output_drc $reports/insert_drc.rpt -droute_end_iter 64 -verbose 1

set antennas [check_antennas -report_file $reports/insert_antennas.txt]
note "antenna nets after routing: $antennas"
if {$antennas > 0} { error "tie nets break the antenna rule, see $reports/insert_antennas.txt" }
# Supplies of the level's own domain
set supply [expr {$level eq "core" ? "VDD_SW" : "VDD_AON"}]
foreach inst $spares {
    foreach pin {VDD VSS} net [list $supply VSS] {
        set iterm [$inst findITerm $pin]
        if {[$iterm getNet] eq "NULL" || [[$iterm getNet] getName] ne $net} {
            error "[$inst getName]/$pin is not on $net"
        }
    }
}

# Kept cells are skipped by global_connect (ODB-0383), so the keep comes last.
foreach inst $spares {
    $inst setDoNotTouch 1
}
close $log
write_db $::env(SPARE_OUT)
