# A hand-off SDC read alone against the netlist, with the original's slack as the reference
# The result line says FAIL when the SDC reaches outside its own file, when the worst setup or hold
# slack at any corner differs from the original's by more than 0.1 ps, or when the slack through any
# port differs at all at four decimals.

set level $::env(HANDOFF_LEVEL)
set mode $::env(HANDOFF_MODE)
set sdc $::env(HANDOFF_SDC)
set views $::env(HANDOFF)/cbe_$level
set corners {slow_1p08V_125C typ_1p20V_25C fast_1p32V_m40C}

source flow/handoff/liberty.tcl
read_verilog $views/cbe_$level.v
link_design cbe_$level
foreach corner $corners {
    read_spef -corner $corner $views/cbe_${level}_$corner.spef
}

# Self-contained
set input [open $sdc]
set text [read $input]
close $input
set outside [regexp -all -line {^\s*source\M|/opt/signoff|at_mean_arrival|mean_clock_arrival|clock_arrival::} $text]

read_sdc $sdc

# Worst slack against the original's
set input [open $::env(HANDOFF_SLACK)]
set original [split [string trim [read $input]] \n]
close $input
set report [open $::env(HANDOFF_RESULT) w]
set verdict [expr {$outside ? "FAIL" : "PASS"}]
if {$outside} {
    puts $report "$level $mode: the SDC calls the sign-off tool's procedures or sources another file"
}
foreach line $original {
    lassign $line corner original_setup original_hold
    set setup [sta::worst_slack -max -corner $corner]
    set hold [sta::worst_slack -min -corner $corner]
    set match [expr {abs($setup - $original_setup) <= 0.0001 && abs($hold - $original_hold) <= 0.0001}]
    if {!$match} { set verdict FAIL }
    puts $report [format "%-4s %-5s %-16s %9.4f %9.4f %9.4f %9.4f  %s" $level $mode $corner $original_setup $setup \
        $original_hold $hold [expr {$match ? "same" : "DIFFERENT"}]]
}

# Slack through each port against the original's
# The database also has the supply ports, which the netlist leaves out and which carry no path.
source flow/handoff/slack.tcl
write_port_slacks $::env(HANDOFF_RESULT).ports
set handoff {}
set input [open $::env(HANDOFF_RESULT).ports]
foreach line [split [string trim [read $input]] \n] {
    dict set handoff [lindex $line 0] [lrange $line 1 2]
}
close $input
set input [open $::env(HANDOFF_SLACK).ports]
set original [split [string trim [read $input]] \n]
close $input
set different 0
foreach line $original {
    lassign $line port setup hold
    if {![dict exists $handoff $port]} {
        if {$setup eq "none" && $hold eq "none"} continue
        set after "missing"
    } else {
        set after [dict get $handoff $port]
    }
    if {$after eq [list $setup $hold]} continue
    incr different
    if {$different <= 10} {
        puts $report "$level $mode port slack: $port original $setup $hold, hand-off $after"
    }
}
if {$different} { set verdict FAIL }
puts $report "$level $mode $verdict, [dict size $handoff] ports compared, $different different"
close $report
