# Flat timing of both levels in one mode at one corner. The result line says FAIL on negative slack, an
# unconstrained endpoint, a driver without parasitics or any other complaint of check_setup.

source scripts/sta/load.tcl
set report_file $::env(STA_REPORT)
set failures {}

# Slack over the whole design
set setup [format %.3f [sta::worst_slack -max]]
set setup_total [format %.3f [sta::total_negative_slack -max]]
set hold [format %.3f [sta::worst_slack -min]]
set hold_total [format %.3f [sta::total_negative_slack -min]]
if {$setup < 0} {
    lappend failures "setup $setup ns"
}
if {$hold < 0} {
    lappend failures "hold $hold ns"
}

# Paths across the partition's edge
# Read data leaves each SRAM into its capture register on the top, and the capture registers feed the
# partition. Addresses, write data and enables go back to the SRAMs through clamps.
set memories [get_cells -hierarchical -filter "is_memory==1"]
set edge_groups [list \
    "SRAM read data to capture registers" [list -from $memories] \
    "capture registers to partition" [list -through [get_pins {u_core/code_*_dout* u_core/count_*_dout*}]] \
    "partition to SRAM address and data" [list -through [get_pins {u_core/code_*_addr* u_core/code_*_din*
        u_core/count_*_addr* u_core/count_*_din*}]] \
    "partition to SRAM enables" [list -through [get_pins {u_core/*_men* u_core/*_wen* u_core/*_ren*}]] \
    "cell stream" [list -through [get_pins u_core/s_axis_cell_*]] \
    "mask stream" [list -through [get_pins u_core/m_axis_mask_*]] \
    "settings and power control" [list -through [get_pins {u_core/settings* u_core/sweep_next u_core/close
        u_core/rst_n u_core/frame_start u_core/drained}]] \
    "scan and test controls" [list -through [get_pins {u_core/scan_* u_core/test_mode}]] \
]

proc worst_path {delay selection} {
    set ends [find_timing_paths -path_delay $delay {*}$selection -sort_by_slack -group_path_count 1]
    if {![llength $ends]} {
        return [list none - -]
    }
    set end [lindex $ends 0]
    set start [[[$end path] start_path] pin]
    return [list [format %.3f [sta::time_sta_ui [$end slack]]] [get_full_name $start] [get_full_name [$end pin]]]
}

set edge_lines {}
foreach {name selection} $edge_groups {
    lassign [worst_path max $selection] group_setup start end
    lassign [worst_path min $selection] group_hold
    lappend edge_lines [format "%-38s %9s %9s  %s -> %s" $name $group_setup $group_hold $start $end]
}

# Constraints and parasitics
sta::redirect_string_begin
check_setup -verbose
set setup_check [string trim [sta::redirect_string_end]]
set unconstrained 0
regexp {There (?:are|is) (\d+) unconstrained endpoint} $setup_check -> unconstrained
if {$setup_check ne ""} {
    lappend failures "check_setup reports problems ($unconstrained unconstrained endpoints)"
}

# Parasitics
# Each driver's wire comes from its own level's SPEF, and a net across the partition's edge joins a
# piece from each. The top's clock tree builder adds dummy loads (the clkload cells) to balance its
# leaves, and their outputs connect to nothing, so no wire exists to annotate. We accept a driver only
# when its pin has no net at all and count it as an open output. Every other driver without
# parasitics, or with loads that its parasitics miss, fails the run.
sta::redirect_string_begin
report_parasitic_annotation -report_unannotated
set annotation [sta::redirect_string_end]

set open_outputs {}
set unannotated {}
set partial {}
set reported [dict create unannotated 0 partial 0]
set section ""
foreach line [split $annotation "\n"] {
    if {[regexp {^Found (\d+) (partially )?unannotated drivers} $line -> count partly]} {
        set section [expr {$partly eq "" ? "unannotated" : "partial"}]
        dict set reported $section $count
    } elseif {$section eq "partial" && [regexp {^ (\S.*)$} $line -> name]} {
        lappend partial $name
    } elseif {$section eq "unannotated" && [regexp {^ (\S.*)$} $line -> name]} {
        set pin [get_pins -quiet $name]
        if {[llength $pin] == 1 && [$pin net] eq "NULL"} {
            lappend open_outputs $name
        } else {
            lappend unannotated $name
        }
    }
}

# A report that we read differently from what it counts fails too.
if {[llength $open_outputs] + [llength $unannotated] != [dict get $reported unannotated]
    || [llength $partial] != [dict get $reported partial]} {
    lappend failures "annotation report not understood"
}
if {[llength $unannotated] || [llength $partial]} {
    lappend failures "[llength $unannotated] unannotated and [llength $partial] partially annotated drivers"
}

# Report
set verdict [expr {[llength $failures] ? "FAIL [join $failures {, }]" : "PASS"}]
set report [open $report_file w]
puts $report "Flat timing of cbe_top with cbe_core, mode $mode, corner $corner, clocks $clocks"
puts $report ""
puts $report [format "%-8s %9s %9s" check worst_ns tns_ns]
puts $report [format "%-8s %9s %9s" setup $setup $setup_total]
puts $report [format "%-8s %9s %9s" hold $hold $hold_total]
puts $report ""
puts $report [format "%-38s %9s %9s  %s" "across the partition's edge" setup_ns hold_ns "worst setup path"]
puts $report [join $edge_lines "\n"]
puts $report ""
puts $report "check_setup: [expr {$setup_check eq "" ? "clean" : "\n$setup_check"}]"
puts $report ""
puts $report "Drivers without parasitics: [llength $open_outputs] open outputs (accepted),\
    [llength $unannotated] unannotated, [llength $partial] partially annotated"
foreach {kind names} [list "open output" $open_outputs unannotated $unannotated partial $partial] {
    foreach name $names {
        puts $report [format "  %-12s %s" $kind $name]
    }
}
puts $report ""
if {[llength $unannotated] || [llength $partial]} {
    puts $report [string trim $annotation]
    puts $report ""
}
puts $report $verdict
close $report

# Result line, with the first drivers that lack parasitics under it
set result [open $::env(STA_RESULT) w]
puts $result [format "%-6s %-16s %9s %9s %9s %9s %13s %12s %11s  %s" $mode $corner $setup $setup_total $hold \
    $hold_total $unconstrained [llength $open_outputs] [expr {[llength $unannotated] + [llength $partial]}] $verdict]
set lacking [concat [lmap name $unannotated { list unannotated $name }] [lmap name $partial { list partial $name }]]
foreach entry [lrange $lacking 0 9] {
    puts $result [format "%8s%-12s %s" "" {*}$entry]
}
if {[llength $lacking] > 10} {
    puts $result [format "%8s%d more in %s" "" [expr {[llength $lacking] - 10}] $report_file]
}
close $result

# Worst paths in full
report_checks -path_delay max -group_path_count 3 -fields {slew cap fanout} -digits 3 >> $report_file
report_checks -path_delay min -group_path_count 3 -digits 3 >> $report_file
foreach {name selection} $edge_groups {
    report_checks -path_delay max {*}$selection -fields {slew cap} -digits 3 >> $report_file
    report_checks -path_delay min {*}$selection -fields {slew cap} -digits 3 >> $report_file
}
