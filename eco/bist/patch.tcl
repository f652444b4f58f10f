# Functional patch of release 1.2 on the routed 1.1 top
# The fan-in cones of the changed registers come from the synthesis of the patched RTL (eco/bist/cones.py).
# New registers are scan flops named as synthesis names them, on the clock leaf, reset and scan enable of
# a neighbour and stitched into its chain. Every other cell stays where it is, and only the nets whose
# pins changed are routed again.

source flow/top/setup.tcl
read_db $::env(BIST_START)
source flow/top/rc.tcl
source flow/top/crossings.tcl
source flow/core/keep_tree.tcl
source eco/common.tcl
set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]
file mkdir $reports
set log [open $reports/patch.txt w]

proc note {text} {
    global log
    puts $text
    puts $log $text
}

# The database keeps a bus bit's brackets escaped in instance names, where synthesis writes them plain.
proc db_name {name} {
    return [string map {[ \\[ ] \\]} $name]
}

proc instance {name} {
    set inst [[ord::get_db_block] findInst [db_name $name]]
    if {$inst eq "NULL"} { error "no instance $name in the start database" }
    return $inst
}

proc output_net {inst pin} {
    set iterm [$inst findITerm $pin]
    if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} { error "no net on [$inst getName]/$pin" }
    return [$iterm getNet]
}

proc sequential {inst} {
    set master [$inst getMaster]
    return [expr {[$master isBlock] || [regexp {^sg13g2_(s?df|dl[hl]|slgcp|lgcp)} [$master getName]]}]
}

# Nets whose pins change lose their wires, so that both routers take them up again.
set touched {}
proc touch {net} {
    global touched
    if {$net ne "NULL"} { dict set touched [$net getName] $net }
}

# odb refuses to change the pins of a kept net (ODB-0373), so its keep is lifted for the change.
proc with_nets_free {nets body} {
    set kept {}
    foreach net $nets {
        if {$net ne "NULL" && [$net isDoNotTouch]} {
            $net setDoNotTouch 0
            lappend kept [$net getName]
        }
    }
    uplevel 1 $body
    foreach name $kept {
        set net [[ord::get_db_block] findNet $name]
        if {$net ne "NULL"} { $net setDoNotTouch 1 }
    }
}

proc attach {iterm net} {
    with_nets_free [list $net] { $iterm connect $net }
    touch $net
}

proc reconnect {iterm net} {
    set old [$iterm getNet]
    touch $old
    with_nets_free [list $old $net] {
        $iterm disconnect
        $iterm connect $net
    }
    touch $net
}

set before [cell_snapshot]
remove_fillers
global_route -start_incremental

# Old cones
# Every cell in the fan-in of a changed register's D pin, back to the registers, may die once the new
# cones drive those pins. Only these are candidates for the sweep below.
set cone_file $::env(BIST_CONES)
set changed_registers {}
set channel [open $cone_file]
foreach line [split [read $channel] "\n"] {
    if {[lindex $line 0] eq "bist_register"} { lappend changed_registers [lindex $line 1] }
}
close $channel

set candidates {}
set frontier {}
foreach name $changed_registers {
    set inst [$block findInst [db_name $name]]
    if {$inst ne "NULL"} { lappend frontier [[$inst findITerm D] getNet] }
}
while {[llength $frontier]} {
    set frontier [lassign $frontier net]
    if {$net eq "NULL"} continue
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} continue
    set inst [$driver getInst]
    if {[sequential $inst] || [dict exists $candidates [$inst getName]]} continue
    dict set candidates [$inst getName] $inst
    foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal]} { lappend frontier [$iterm getNet] }
    }
}
note "old cones: [dict size $candidates] cells"

# New registers
# A register of the cones that the start database lacks is new. It sits by the neighbour that its name
# pattern gives, from which it takes its reset and scan enable. Clock and chain come later, once it is
# placed.
set patterns {}
set channel [open $::env(BIST_REGISTERS)]
foreach line [split [read $channel] "\n"] {
    if {[string match "#*" $line] || [llength $line] < 2} continue
    lappend patterns [lindex $line 0] [lindex $line 1]
}
close $channel

set new_registers {}
foreach name $changed_registers {
    if {[$block findInst [db_name $name]] ne "NULL"} continue
    set neighbour_name ""
    foreach {pattern candidate} $patterns {
        if {[string match $pattern $name]} {
            set neighbour_name $candidate
            break
        }
    }
    if {$neighbour_name eq ""} { error "new register $name has no neighbour in $::env(BIST_REGISTERS)" }
    set neighbour [instance $neighbour_name]
    set master [$neighbour getMaster]
    set register [odb::dbInst_create $block $master [db_name $name]]
    foreach pin {RESET_B SCE} {
        attach [$register findITerm $pin] [output_net $neighbour $pin]
    }
    [$register findITerm Q] connect [odb::dbNet_create $block [db_name ${name}_output]]
    lassign [$neighbour getLocation] x y
    $register setLocation $x $y
    $register setPlacementStatus PLACED
    lappend new_registers $register
    note "new register $name: [$master getName] beside $neighbour_name"
}

# New cones
set new_cells {}
set cone_nets {}
proc net_of {reference} {
    global cone_nets block
    switch [lindex $reference 0] {
        constant { error "constant inputs are not expected in these cones" }
        port {
            set bterm [$block findBTerm [lindex $reference 1]]
            if {$bterm eq "NULL"} { error "no port [lindex $reference 1]" }
            return [$bterm getNet]
        }
        pin { return [output_net [instance [lindex $reference 1]] [lindex $reference 2]] }
        cone {
            set key [lindex $reference 1]
            if {![dict exists $cone_nets $key]} {
                dict set cone_nets $key [odb::dbNet_create $block "bist_eco_net_[dict size $cone_nets]"]
            }
            return [dict get $cone_nets $key]
        }
    }
}

proc bist_cone_cell {name master connections} {
    global block db new_cells
    set inst [odb::dbInst_create $block [$db findMaster $master] "bist_eco_[llength $new_cells]"]
    foreach {pin reference} $connections {
        attach [$inst findITerm $pin] [net_of $reference]
    }
    set output [expr {[$inst findITerm X] ne "NULL" ? "X" : "Y"}]
    [$inst findITerm $output] connect [net_of [list cone $name]]
    lappend new_cells $inst
}

proc bist_register {name master data} {
    set inst [instance $name]
    reconnect [$inst findITerm D] [net_of $data]
}
source $cone_file
note "new cones: [llength $new_cells] cells"

# Sweep
# A candidate whose outputs reach nothing but antenna diodes goes, with its diodes, until none is left.
proc dead {inst} {
    foreach iterm [$inst getITerms] {
        if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} continue
        set net [$iterm getNet]
        if {[llength [$net getBTerms]]} { return 0 }
        foreach load [$net getITerms] {
            if {[$load isInputSignal] && [[[$load getInst] getMaster] getName] ne "sg13g2_antennanp"} { return 0 }
        }
    }
    return 1
}

# Antenna repair keeps the diodes that it has seen and crashed on one destroyed here, so a dead net's
# diodes only leave the net now and go once the last repair is done.
set removed {}
set dead_diodes {}
set sweeping 1
while {$sweeping} {
    set sweeping 0
    dict for {name inst} $candidates {
        if {![dead $inst]} continue
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
            touch $net
            if {[$iterm isOutputSignal]} {
                foreach load [$net getITerms] {
                    if {[$load getInst] eq $inst} continue
                    lappend removed [[$load getInst] getName]
                    lappend dead_diodes [[$load getInst] getName]
                    with_nets_free [list $net] { $load disconnect }
                }
            }
        }
        lappend removed $name
        with_nets_free [lmap iterm [$inst getITerms] { $iterm getNet }] { odb::dbInst_destroy $inst }
        dict unset candidates $name
        set sweeping 1
    }
}
foreach name [dict keys $touched] {
    set net [$block findNet $name]
    if {$net eq "NULL"} { dict unset touched $name; continue }
    if {[llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0} {
        dict unset touched $name
        $net setDoNotTouch 0
        odb::dbNet_destroy $net
    }
}
note "swept: [llength $removed] cells: [lsort $removed]"

# Placement
# A new cone cell goes to the middle of the placed cells that it drives, so that each cone gathers next to
# the register it feeds, and to the middle of everything it connects to where none of its loads is placed
# yet. Loads come before their drivers, and everything is legalised with every other cell locked.
proc centre {inst exclude loads_only} {
    set xs {}
    set ys {}
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} continue
        if {$loads_only && ![$iterm isOutputSignal]} continue
        foreach other [$net getITerms] {
            if {[$other getInst] eq $inst || [[$other getInst] getName] in $exclude} continue
            lassign [$other getAvgXY] - x y
            lappend xs $x
            lappend ys $y
        }
    }
    if {![llength $xs]} { return {} }
    return [list [expr {round([tcl::mathop::+ {*}$xs] / double([llength $xs]))}] \
        [expr {round([tcl::mathop::+ {*}$ys] / double([llength $ys]))}]]
}

set unplaced [lmap inst $new_cells { $inst getName }]
foreach loads_only {1 0} {
    foreach inst [lreverse $new_cells] {
        if {[$inst getName] ni $unplaced} continue
        set place [centre $inst $unplaced $loads_only]
        if {$place eq ""} continue
        $inst setLocation {*}$place
        $inst setPlacementStatus PLACED
        set unplaced [lsearch -all -inline -not -exact $unplaced [$inst getName]]
    }
}
if {[llength $unplaced]} { error "cells with nothing placed to go by: $unplaced" }

# Clock leaves
# Each new register joins the nearest leaf net that already clocks a register of the BIST controller, so
# that it sees the controller's arrival, and that drives fewer than the Liberty's fanout limit of 8. A leaf
# with a clock gate or a macro on it is clocked early by design and does not serve. A first run took the
# nearest leaf of any kind, and hung a register on a clock gate's leaf 0.72 ns from the clock's mean.
proc clock_leaves {} {
    set leaves {}
    foreach net [[ord::get_db_block] getNets] {
        if {[$net getSigType] ne "CLOCK" || [llength [$net getBTerms]]} continue
        set driver [$net getFirstOutput]
        if {$driver eq "NULL" || ![string match sg13g2_buf_* [[[$driver getInst] getMaster] getName]]} continue
        set sinks 0
        set registers 0
        set controller 0
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            incr sinks
            set inst [$iterm getInst]
            if {[regexp {^sg13g2_(s?df|dl[hl])} [[$inst getMaster] getName]]} { incr registers }
            if {[string match u_mbist.* [$inst getName]]} { set controller 1 }
        }
        if {!$controller || $registers != $sinks} continue
        lappend leaves [list $net $sinks]
    }
    return $leaves
}

proc clock_source {net} {
    while {[llength [$net getBTerms]] == 0} {
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} { return "" }
        set input [[$driver getInst] findITerm A]
        if {$input eq "NULL"} { set input [[$driver getInst] findITerm CLK] }
        if {$input eq "NULL"} { return "" }
        set net [$input getNet]
    }
    return [[lindex [$net getBTerms] 0] getName]
}

set leaves [clock_leaves]
foreach register $new_registers {
    lassign [$register getLocation] x y
    set best ""
    foreach leaf $leaves {
        lassign $leaf net sinks
        if {$sinks >= 8 || [clock_source $net] ne "clk"} continue
        lassign [[$net getFirstOutput] getAvgXY] - dx dy
        set distance [expr {abs($dx - $x) + abs($dy - $y)}]
        if {$best eq "" || $distance < $best_distance} {
            set best $leaf
            set best_distance $distance
        }
    }
    if {$best eq ""} { error "no clk leaf with room for [$register getName]" }
    lassign $best net sinks
    attach [$register findITerm CLK] $net
    set leaves [lmap leaf $leaves { expr {[lindex $leaf 0] eq $net ? [list $net [expr {$sinks + 1}]] : $leaf} }]
    note "clock: [$register getName] on leaf [$net getName] ([expr {$sinks + 1}] registers, driver\
        [expr {$best_distance / $dbu}] um away)"
}

# Scan chains
# A new register goes into the clk chain after its nearest scan flop whose output feeds the next flop's
# scan input directly. Chains then keep one clock and gain one flop each time.
foreach register $new_registers {
    lassign [$register getLocation] x y
    set best ""
    foreach inst [$block getInsts] {
        if {$inst eq $register || [$inst findITerm SCD] eq "NULL" || [$inst findITerm Q] eq "NULL"} continue
        set q [[$inst findITerm Q] getNet]
        if {$q eq "NULL"} continue
        set next ""
        foreach load [$q getITerms] {
            if {[[$load getMTerm] getName] eq "SCD" && [$load getInst] ne $register} { set next $load }
        }
        if {$next eq "" || [clock_source [[$inst findITerm CLK] getNet]] ne "clk"} continue
        lassign [$inst getLocation] ix iy
        set distance [expr {abs($ix - $x) + abs($iy - $y)}]
        if {$best eq "" || $distance < $best_distance} {
            set best [list $inst $next]
            set best_distance $distance
        }
    }
    if {$best eq ""} { error "no chain position for [$register getName]" }
    lassign $best previous next
    attach [$register findITerm SCD] [[$previous findITerm Q] getNet]
    reconnect $next [[$register findITerm Q] getNet]
    note "scan: [$previous getName] -> [$register getName] -> [[$next getInst] getName]"
}

keep_clock_nets
legalize_changed $before

# Partition crossings
# Only nets with a new cell on them may get a crossing pair. Every other net is kept while cross_partition
# runs.
set kept {}
foreach net [$block getNets] {
    if {[$net getSigType] ne "SIGNAL" || [$net isDoNotTouch]} continue
    set new 0
    foreach iterm [$net getITerms] {
        if {[string match bist_eco_* [[$iterm getInst] getName]] || [$iterm getInst] in $new_registers} { set new 1 }
    }
    if {!$new} {
        $net setDoNotTouch 1
        lappend kept $net
    }
}
cross_partition SIGNAL sg13g2_buf_8 bist_crossing
foreach net $kept { $net setDoNotTouch 0 }
legalize_changed $before

# Routing
set changed [reroute_changed $before]
dict for {name net} $touched {
    if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
}
note "rerouted: [expr {[dict size $changed] + [dict size $touched]}] nets at most"
global_route -end_incremental -congestion_report_file $reports/patch_congestion.rpt

set fill_cells {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
filler_placement $fill_cells
global_connect
check_placement -verbose
detailed_route -output_drc $reports/patch_drc.rpt -verbose 1

for {set pass 0} {$pass < 3 && [check_antennas]} {incr pass} {
    remove_fillers
    repair_antennas_with_crossings sg13g2_antennanp -iterations 5 -ratio_margin 30
    detailed_placement
    filler_placement $fill_cells
    global_connect
    detailed_route -output_drc $reports/patch_drc.rpt -verbose 1
}
check_antennas -report_file $reports/patch_antennas.txt

# The repair rounds take every antenna diode off its net while they repair, which odb refuses on a kept
# net (ODB-0372). A new crossing net with a diode is therefore left unkept, and repair may size it.
foreach net [$block getNets] {
    if {![string match bist_crossing_* [$net getName]] || ![$net isDoNotTouch]} continue
    foreach iterm [$net getITerms] {
        if {[[[$iterm getInst] getMaster] getName] eq "sg13g2_antennanp"} {
            $net setDoNotTouch 0
            note "crossing net [$net getName] has a diode and is no longer kept"
            break
        }
    }
}
if {[reroute_open_ports $reports bist_patch] > 0 && [reroute_open_ports $reports bist_patch_again] > 0} {
    error "ports still open after a second reroute"
}
foreach name $dead_diodes {
    odb::dbInst_destroy [$block findInst $name]
}
global_connect
close $log
write_db $::env(BIST_OUT)
