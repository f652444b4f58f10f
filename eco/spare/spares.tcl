# Spare cells of a routed database of either level, as a table, and the checks that they keep the spare
# contract of release 1.3. It prints a PASS or FAIL line for each check and then SPARES PASS or SPARES FAIL,
# and exits 1 on a failure or a missing input.
# Run as: env SPARES_DB=FILE SPARES_REPORTS=FOLDER SPARES_LEVEL=core|top SPARES_SUPPLY=NET SPARES_DISTANCE=UM
#     [SPARES_PARTITION=INSTANCE] [SPARES_IN_USE=FILE] openroad -no_init -threads 2 -exit eco/spare/spares.tcl
# SPARES_IN_USE names the spares that a metal-only ECO took into use, one a line. Those may leave their tie
# nets and must drive a load, and every other spare keeps the contract.

proc stop {reason} {
    puts "FAIL $reason"
    puts "SPARES FAIL"
    exit 1
}

# Inputs
foreach variable {SPARES_DB SPARES_REPORTS SPARES_LEVEL SPARES_SUPPLY SPARES_DISTANCE} {
    if {![info exists ::env($variable)] || $::env($variable) eq ""} { stop "no $variable given" }
}
set database $::env(SPARES_DB)
set reports $::env(SPARES_REPORTS)
set level $::env(SPARES_LEVEL)
set supply $::env(SPARES_SUPPLY)
set bound $::env(SPARES_DISTANCE)
if {![string is double -strict $bound] || $bound <= 0} { stop "SPARES_DISTANCE is $bound, not a distance in um" }
if {$level ni {core top}} { stop "SPARES_LEVEL is core or top, not $level" }
set partition_name ""
if {$level eq "top"} {
    if {![info exists ::env(SPARES_PARTITION)] || $::env(SPARES_PARTITION) eq ""} {
        stop "no SPARES_PARTITION given for the top"
    }
    set partition_name $::env(SPARES_PARTITION)
}
if {![file isfile $database]} { stop "no database $database" }
set in_use {}
if {[info exists ::env(SPARES_IN_USE)] && $::env(SPARES_IN_USE) ne ""} {
    if {![file isfile $::env(SPARES_IN_USE)]} { stop "no list of spares in use $::env(SPARES_IN_USE)" }
    set channel [open $::env(SPARES_IN_USE)]
    foreach line [split [read $channel] "\n"] {
        set line [string trim $line]
        if {$line ne ""} { lappend in_use $line }
    }
    close $channel
}

read_db $database
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
file mkdir $reports

# Spare and tie cells by module
# Names are spare_MM_ROLE_K for a spare and spare_MM_tie_K for a tie cell, whose net is
# spare_MM_tie_net_K. Anything else that begins spare_ breaks the contract.
set roles {nand2 nor2 inv a21oi o21ai mux2 xor2 buf sdfrbpq}
set spares {}
set ties {}
set misnamed {}
set other_cells 0
set registers {}
set kinds {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    set master [$inst getMaster]
    set master_name [$master getName]
    if {[string match spare_* $name]} {
        if {[regexp {^spare_([0-9]{2})_tie_([0-9]+)$} $name -> module k]} {
            if {$master_name ne "sg13g2_tielo"} { lappend misnamed "$name is $master_name, not sg13g2_tielo" }
            dict set ties $name [list $inst $module $k]
        } elseif {[regexp {^spare_([0-9]{2})_([a-z0-9]+)_([0-9]+)$} $name -> module role k] && $role in $roles} {
            if {![regexp "^sg13g2_${role}_\[0-9\]+\$" $master_name]} { lappend misnamed "$name is $master_name, not a $role" }
            dict set spares $name [list $inst $module $role]
        } else {
            lappend misnamed "$name ($master_name) is named outside the contract"
        }
        continue
    }

    # Fill, tap, decap and antenna cells, and the macros, are not counted. The delay cells sg13g2_dlygate*
    # match *dl* but hold no state.
    if {![dict exists $kinds $master_name]} {
        if {[$master isBlock] || [$master getType] in {CORE_SPACER CORE_WELLTAP CORE_ANTENNACELL}
                || [regexp {fill|decap|tap|antenna} $master_name]} {
            dict set kinds $master_name uncounted
        } elseif {[string match sg13g2_*df* $master_name]
                || ([string match sg13g2_dl* $master_name] && ![string match sg13g2_dlygate* $master_name])} {
            dict set kinds $master_name register
        } else {
            dict set kinds $master_name cell
        }
    }
    switch [dict get $kinds $master_name] {
        register {
            incr other_cells
            lappend registers $inst
        }
        cell { incr other_cells }
    }
}

set failures 0
proc judge {title offenders {detail ""}} {
    global failures
    if {[llength $offenders] == 0} {
        puts "PASS $title$detail"
        return
    }
    incr failures
    puts "FAIL $title$detail: [llength $offenders] in all"
    foreach offender [lrange $offenders 0 9] {
        puts "    $offender"
    }
    if {[llength $offenders] > 10} { puts "    ..." }
}

proc um {value} {
    global dbu
    return [expr {double($value) / $dbu}]
}

proc net_name {net} {
    if {$net eq "NULL"} { return "no net" }
    return "net [$net getName]"
}

proc grouped {count} {
    regsub -all {\d(?=(\d{3})+$)} $count {&,}
}

proc supply_of {inst} {
    foreach iterm [$inst getITerms] {
        if {[[$iterm getMTerm] getSigType] eq "POWER" && [[$iterm getMTerm] getName] eq "VDD"} {
            set net [$iterm getNet]
            if {$net eq "NULL"} { return "" }
            return [$net getName]
        }
    }
    return ""
}

set cells [dict merge $spares $ties]
set absent {}
if {[dict size $spares] == 0} { lappend absent "no instance named spare_MM_ROLE_K in $database" }
judge "spare cells present" $absent
judge "names and cells as the contract" $misnamed

# Placement and dont_touch
set unplaced {}
set touchable {}
dict for {name entry} $cells {
    set inst [lindex $entry 0]
    if {![$inst isPlaced]} { lappend unplaced "$name is [$inst getPlacementStatus]" }
    if {![$inst isDoNotTouch]} { lappend touchable "$name is not dont_touch" }
}
judge "every spare and tie cell placed" $unplaced
judge "every spare and tie cell dont_touch" $touchable

# Tie nets
# A tie net is the net on a spare tie cell's output. It has that one driver, at most 8 loads, and the
# name that goes with the tie cell.
set tie_nets {}
set tie_misses {}
set fanout_misses {}
dict for {name entry} $ties {
    lassign $entry inst module k
    foreach iterm [$inst getITerms] {
        if {![$iterm isOutputSignal]} continue
        set net [$iterm getNet]
        if {$net eq "NULL"} continue
        set net_name [$net getName]
        if {$net_name ne "spare_${module}_tie_net_$k"} { lappend tie_misses "$name drives $net_name, not spare_${module}_tie_net_$k" }
        set drivers 0
        set loads 0
        foreach other [$net getITerms] {
            if {[$other isOutputSignal]} { incr drivers } elseif {[$other isInputSignal]} { incr loads }
        }
        if {$drivers != 1 || [llength [$net getBTerms]]} {
            lappend tie_misses "$net_name has $drivers drivers and [llength [$net getBTerms]] ports"
        }
        if {$loads > 8} { lappend fanout_misses "$net_name drives $loads inputs" }
        dict set tie_nets $net_name [list $net $module $name]
    }
}
judge "tie nets with one tie driver and their contract names" $tie_misses
judge "tie fanout at most 8" $fanout_misses

set touchable_nets {}
foreach net [$block getNets] {
    set net_name [$net getName]
    if {([dict exists $tie_nets $net_name] || [string match spare_*_tie_net_* $net_name]) && ![$net isDoNotTouch]} {
        lappend touchable_nets "$net_name is not dont_touch"
    }
}
judge "every tie net dont_touch" $touchable_nets

# Spares in use
set unknown {}
set idle {}
foreach name $in_use {
    if {![dict exists $spares $name]} {
        lappend unknown "$name is not a spare of $database"
        continue
    }
    set driving 0
    foreach iterm [[lindex [dict get $spares $name] 0] getITerms] {
        set net [$iterm getNet]
        if {[$iterm isOutputSignal] && $net ne "NULL" && ([llength [$net getITerms]] > 1 || [llength [$net getBTerms]])} {
            set driving 1
        }
    }
    if {!$driving} { lappend idle "$name is listed in use but drives nothing" }
}
judge "[llength $in_use] spares in use, each a spare with a load" [concat $unknown $idle]

# Spare pins
# Every input on a tie net of the spare's own module, every output open, and the flops on no clock and
# in no scan chain, for each spare not in use
set untied {}
set loaded {}
set flop_misses {}
set chained {}
foreach chain [[$block getDft] getScanChains] {
    foreach scan_partition [$chain getScanPartitions] {
        foreach scan_list [$scan_partition getScanLists] {
            foreach scan_inst [$scan_list getScanInsts] {
                dict set chained [[$scan_inst getInst] getName] [$chain getName]
            }
        }
    }
}
dict for {name entry} $spares {
    lassign $entry inst module role
    if {$name in $in_use} continue
    foreach iterm [$inst getITerms] {
        if {[[$iterm getMTerm] getSigType] in {POWER GROUND}} continue
        set pin "$name/[[$iterm getMTerm] getName]"
        set net [$iterm getNet]
        if {[$iterm isInputSignal]} {
            if {$net eq "NULL" || ![dict exists $tie_nets [$net getName]]} {
                lappend untied "$pin on [net_name $net], not a tie net"
            } elseif {[lindex [dict get $tie_nets [$net getName]] 1] ne $module} {
                lappend untied "$pin on [$net getName], a tie net of module [lindex [dict get $tie_nets [$net getName]] 1]"
            }
        } elseif {[$iterm isOutputSignal] && $net ne "NULL"} {
            if {[llength [$net getITerms]] > 1 || [llength [$net getBTerms]]} {
                lappend loaded "$pin drives [$net getName]"
            }
        }
        if {$role ne "sdfrbpq" || $net eq "NULL"} continue
        if {[$net getSigType] eq "CLOCK"} { lappend flop_misses "$pin on clock net [$net getName]" }
        foreach other [$net getITerms] {
            set other_name [[$other getInst] getName]
            if {[string match spare_* $other_name]} continue
            if {[[$other getMTerm] getSigType] eq "CLOCK"} {
                lappend flop_misses "$pin on [$net getName], which clocks $other_name"
            } elseif {[[$iterm getMTerm] getName] in {SCD SCE Q}} {
                lappend flop_misses "$pin on [$net getName], shared with $other_name"
            }
        }
    }
    if {[dict exists $chained $name]} { lappend flop_misses "$name in scan chain [dict get $chained $name]" }
}
judge "every spare input on a tie net of its own module, spares in use aside" $untied
judge "no spare output loaded, spares in use aside" $loaded
judge "no spare flop on a clock net or in a scan chain" $flop_misses

# Supply and the partition
set off_supply {}
dict for {name entry} $cells {
    set net [supply_of [lindex $entry 0]]
    if {$net ne $supply} { lappend off_supply "$name on [expr {$net eq {} ? {no supply} : $net}]" }
}
judge "every spare and tie cell on $supply" $off_supply

if {$level eq "top"} {
    set partition [$block findInst $partition_name]
    set inside {}
    if {$partition eq "NULL"} {
        lappend inside "no partition instance $partition_name in $database"
    } else {
        set box [$partition getBBox]
        dict for {name entry} $cells {
            set cell [[lindex $entry 0] getBBox]
            if {[$cell xMax] > [$box xMin] && [$cell xMin] < [$box xMax] && [$cell yMax] > [$box yMin] && [$cell yMin] < [$box yMax]} {
                lappend inside [format "%s at %.2f %.2f um" $name [um [$cell xMin]] [um [$cell yMin]]]
            }
        }
    }
    judge "every spare and tie cell outside $partition_name" $inside
}

# Module centres
# A module's centre is the middle of the box around its spare and tie cells.
set modules {}
dict for {name entry} $cells {
    set module [lindex $entry 1]
    set box [[lindex $entry 0] getBBox]
    if {![dict exists $modules $module]} {
        dict set modules $module [list [$box xMin] [$box yMin] [$box xMax] [$box yMax] 0 0]
    }
    lassign [dict get $modules $module] x0 y0 x1 y1 spare_count tie_count
    if {[dict exists $ties $name]} { incr tie_count } else { incr spare_count }
    dict set modules $module [list [expr {min($x0, [$box xMin])}] [expr {min($y0, [$box yMin])}] \
        [expr {max($x1, [$box xMax])}] [expr {max($y1, [$box yMax])}] $spare_count $tie_count]
}
set centres {}
foreach module [lsort [dict keys $modules]] {
    lassign [dict get $modules $module] x0 y0 x1 y1
    lappend centres [list $module [expr {($x0 + $x1) / 2}] [expr {($y0 + $y1) / 2}]]
}

# Registers
set worst_register ""
set worst_distance -1
set far {}
foreach inst $registers {
    set box [$inst getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    set nearest -1
    set nearest_module ""
    foreach centre $centres {
        lassign $centre module cx cy
        set distance [expr {abs($x - $cx) + abs($y - $cy)}]
        if {$nearest < 0 || $distance < $nearest} {
            set nearest $distance
            set nearest_module $module
        }
    }
    if {$nearest < 0} continue
    set distance [um $nearest]
    if {$distance > $bound} { lappend far [list $distance [$inst getName] $nearest_module] }
    if {$distance > $worst_distance} {
        set worst_distance $distance
        set worst_name [$inst getName]
        set worst_register "$worst_name ([[$inst getMaster] getName]), module $nearest_module"
    }
}
set far_lines {}
foreach entry [lsort -real -decreasing -index 0 $far] {
    lassign $entry distance name module
    lappend far_lines [format "%s at %.1f um from module %s" $name $distance $module]
}
if {[llength $registers] == 0} { lappend far_lines "no register found in $database" }
if {[llength $centres] == 0} { set far_lines [list "no module to measure from"] }
judge "every register within $bound um of a module centre" $far_lines \
    [expr {$worst_distance < 0 ? "" : [format " (worst %s at %.1f um, %d registers)" $worst_register $worst_distance [llength $registers]]}]

# Counts
set spare_count [dict size $spares]
set ratio [expr {$other_cells ? 100.0 * $spare_count / $other_cells : 0.0}]
puts [format "%d spare cells and %d tie cells in %d modules, %d other cells, spares %.2f%% of them, %d in use" \
    $spare_count [dict size $ties] [llength $centres] $other_cells $ratio [llength $in_use]]
set verdict [expr {$failures ? "SPARES FAIL" : "SPARES PASS"}]

# Table
set table [open $reports/spares.csv w]
puts $table "name,cell,x_um,y_um,orientation,domain,module"
foreach name [lsort [dict keys $cells]] {
    lassign [dict get $cells $name] inst module
    lassign [$inst getLocation] x y
    puts $table [format "%s,%s,%.3f,%.3f,%s,%s,%s" $name [[$inst getMaster] getName] [um $x] [um $y] \
        [$inst getOrient] [supply_of $inst] $module]
}
close $table

# Summary
set title "Spare cells of [$block getName]"
set rst [open $reports/spares.rst w]
puts $rst [string repeat = [string length $title]]
puts $rst $title
puts $rst [string repeat = [string length $title]]
puts $rst ""
puts $rst "Written by eco/spare/spares.tcl from ``$database``."
puts $rst ""
puts $rst [format "The database holds %s spare cells in %d modules, with %s tie cells, next to %s other cells, so the" \
    [grouped $spare_count] [llength $centres] [grouped [dict size $ties]] [grouped $other_cells]]
puts $rst [format "spares add %.2f%%, %d of them in use. Fill, tap, decap and antenna cells and the macros are not counted." \
    $ratio [llength $in_use]]
if {$worst_distance >= 0} {
    puts $rst "The register farthest from a module centre is ``[string map [list \\ ""] $worst_name]``,"
    puts $rst [format "at %.1f um against a bound of %s um. The check read %s." $worst_distance $bound $verdict]
} else {
    puts $rst "The check read $verdict."
}
puts $rst ""
puts $rst "Each row of ``spares.csv`` is a spare or tie cell at its placed origin. A module's centre is the"
puts $rst "middle of the box around its cells."
puts $rst ""
set rule "======  ==========  ==========  ======  ========="
puts $rst $rule
puts $rst "Module  x (um)      y (um)      Spares  Tie cells"
puts $rst $rule
foreach centre $centres {
    lassign $centre module cx cy
    lassign [dict get $modules $module] x0 y0 x1 y1 module_spares module_ties
    puts $rst [format "%-6s  %-10.2f  %-10.2f  %-6d  %d" $module [um $cx] [um $cy] $module_spares $module_ties]
}
puts $rst $rule
close $rst

puts "table $reports/spares.csv, summary $reports/spares.rst"
puts $verdict
exit [expr {$failures > 0}]
