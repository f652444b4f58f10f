# Utilization over both levels: the placed cells of the top and of the partition, with the SRAMs, over
# the top's core area. The specification asks for 52%, and we accept one point either way, which is
# what the cells that closure adds or removes move it by on a fixed outline.

set target 52.0
set tolerance 1.0
set report_file $::env(STA_REPORT)
set failures {}

# Area of one level's cells
# Fillers and decap cells (class CORE SPACER) fill what is left and are not counted. Antenna diodes
# are counted, since they take sites like any other cell. The partition's own outline is not counted at
# the top: its cells are, from its own database.
proc level_area {block} {
    set dbu [$block getDbUnitsPerMicron]
    set cells 0
    set cell_area 0.0
    set macro_area 0.0
    set partitions 0
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
        if {[$master getName] eq "cbe_core"} {
            incr partitions
        } elseif {[$master isBlock]} {
            set macro_area [expr {$macro_area + $area}]
        } elseif {[$master getType] ne "CORE_SPACER"} {
            incr cells
            set cell_area [expr {$cell_area + $area}]
        }
    }
    list $cells $cell_area $macro_area $partitions
}

# Partition
set partition_file $::env(CORE_DATABASE)
set partition_db [odb::dbDatabase_create]
odb::read_db $partition_db $partition_file
set partition_block [[$partition_db getChip] getBlock]
lassign [level_area $partition_block] partition_cells partition_cell_area partition_macro_area
if {[$partition_block getName] ne "cbe_core"} {
    lappend failures "$partition_file holds [$partition_block getName], not the partition"
}

# Top
set top_file $::env(TOP_DATABASE)
read_db $top_file
set top_block [ord::get_db_block]
lassign [level_area $top_block] top_cells top_cell_area top_macro_area partitions
if {[$top_block getName] ne "cbe_top" || $partitions != 1} {
    lappend failures "$top_file holds [$top_block getName] with $partitions partitions, not the top with one"
}
set dbu [$top_block getDbUnitsPerMicron]
set core [$top_block getCoreArea]
set core_area [expr {double([$core dx]) * [$core dy] / $dbu / $dbu}]

# Utilization
set used [expr {$partition_cell_area + $partition_macro_area + $top_cell_area + $top_macro_area}]
set utilization [expr {100.0 * $used / $core_area}]
if {abs($utilization - $target) > $tolerance} {
    lappend failures [format "utilization %.2f%% is not within %.0f point of %.0f%%" $utilization $tolerance $target]
}

# Report
set verdict [expr {[llength $failures] ? "FAIL [join $failures {, }]" : "PASS"}]
set report [open $report_file w]
puts $report "Utilization over both levels, from $top_file and $partition_file"
puts $report ""
puts $report [format "%-10s %8s %14s %14s" level cells cell_area_um2 sram_area_um2]
puts $report [format "%-10s %8d %14.0f %14.0f" partition $partition_cells $partition_cell_area $partition_macro_area]
puts $report [format "%-10s %8d %14.0f %14.0f" top $top_cells $top_cell_area $top_macro_area]
puts $report [format "%-10s %8d %14.0f %14.0f" both [expr {$partition_cells + $top_cells}] \
    [expr {$partition_cell_area + $top_cell_area}] [expr {$partition_macro_area + $top_macro_area}]]
puts $report ""
puts $report [format "Top core area %.0f um2, used %.0f um2, utilization %.2f%% (target %.0f%%, %.0f points either way)" \
    $core_area $used $utilization $target $tolerance]
puts $report ""
puts $report $verdict
close $report

puts [exec cat $report_file]
exit [expr {[llength $failures] > 0}]
