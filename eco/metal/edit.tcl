# Metal-only ECO on a routed database with spares
# The edits come from a list (METAL_EDITS), one a line:
#   connect INSTANCE PIN NET    moves the pin from its net to NET
#   net NAME                    makes a new net, for a spare's output
# Cells, their places and the fill stay as they are. Only the nets that an edit touches lose their wires,
# and both routers take up those alone.

set reports $::env(METAL_REPORTS)
file mkdir $reports
read_db $::env(METAL_START)
set block [ord::get_db_block]
set log [open $reports/edit.txt w]

proc note {text} {
    global log
    puts $text
    puts $log $text
}

# The database keeps a bus bit's brackets escaped in names.
proc db_name {name} {
    return [string map {[ \\[ ] \\]} $name]
}

proc find_net {name} {
    set net [[ord::get_db_block] findNet [db_name $name]]
    if {$net eq "NULL"} { error "no net $name" }
    return $net
}

# A cell's place and master, to show that no edit moved, added or removed one
proc cells {} {
    set cells {}
    foreach inst [[ord::get_db_block] getInsts] {
        dict set cells [$inst getName] [list [$inst getLocation] [$inst getOrient] [[$inst getMaster] getName]]
    }
    return $cells
}

set before [cells]
set_routing_layers -signal Metal2-TopMetal1 -clock Metal2-TopMetal1
global_route -start_incremental

# Edits
set touched {}
set channel [open $::env(METAL_EDITS)]
set lines [split [read $channel] "\n"]
close $channel
foreach line $lines {
    set line [string trim $line]
    if {$line eq "" || [string match "#*" $line]} continue
    switch [lindex $line 0] {
        net {
            set name [lindex $line 1]
            if {[$block findNet [db_name $name]] ne "NULL"} { error "net $name exists already" }
            odb::dbNet_create $block [db_name $name]
            note "new net $name"
        }
        connect {
            lassign $line - inst_name pin net_name
            set inst [$block findInst [db_name $inst_name]]
            if {$inst eq "NULL"} { error "no instance $inst_name" }
            set iterm [$inst findITerm $pin]
            if {$iterm eq "NULL"} { error "no pin $pin on $inst_name" }
            set net [find_net $net_name]
            set old [$iterm getNet]
            set nets [list $net]
            if {$old ne "NULL"} { lappend nets $old }

            # Spares, tie nets and the tree nets are kept, and odb refuses to change a kept net's pins
            # (ODB-0373), so the keep is lifted for the change and set again after it.
            set kept {}
            foreach changed [concat $nets [list $inst]] {
                if {[$changed isDoNotTouch]} {
                    $changed setDoNotTouch 0
                    lappend kept $changed
                }
            }
            $iterm disconnect
            $iterm connect $net
            foreach changed $kept { $changed setDoNotTouch 1 }

            foreach changed $nets { dict set touched [$changed getName] $changed }
            note "$inst_name/$pin: [expr {$old eq "NULL" ? "open" : [$old getName]}] -> $net_name"
        }
        default { error "unknown edit: $line" }
    }
}

# Routing of the touched nets alone
foreach net [dict values $touched] {
    if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
}
note "rerouted: [lsort [dict keys $touched]]"
global_route -end_incremental -congestion_report_file $reports/edit_congestion.rpt
detailed_route -output_drc $reports/edit_drc.rpt -droute_end_iter 64 -verbose 1

set antennas [check_antennas -report_file $reports/edit_antennas.txt]
note "antenna nets after routing: $antennas"
if {$antennas > 0} { error "the edited nets break the antenna rule, see $reports/edit_antennas.txt" }

if {[cells] ne $before} { error "an edit changed a cell or its place" }
note "cells: none added, removed, moved or resized"
close $log
write_db $::env(METAL_OUT)
