# Hand-off SDC of one level and mode, with the port budgets written out as plain delays
# The project's SDC takes its port budgets from the sign-off tool's procedures, which a chip team does
# not have. We read it on the final database with the tree built, as sign-off does, and write what it
# set. The worst slack at each corner goes to a file for the check in check_sdc.tcl.

set level $::env(HANDOFF_LEVEL)
set mode $::env(HANDOFF_MODE)
set views $::env(HANDOFF)/cbe_$level
set corners {slow_1p08V_125C typ_1p20V_25C fast_1p32V_m40C}

read_db $::env(HANDOFF_DATABASE)
source flow/handoff/liberty.tcl
foreach corner $corners {
    read_spef -corner $corner $views/cbe_${level}_$corner.spef
}

# Constraints as the flow reads them
# With all three corners loaded, at_mean_arrival picks the register nearest the mean at every corner,
# so one reference pin serves each corner.
set ::clock_tree_built 1
read_sdc constraints/cbe_${level}_$mode.sdc
set_propagated_clock [all_clocks]

# Worst slack of the original
file mkdir [file dirname $::env(HANDOFF_SLACK)]
set channel [open $::env(HANDOFF_SLACK) w]
foreach corner $corners {
    puts $channel [format "%s %.4f %.4f" $corner [sta::worst_slack -max -corner $corner] [sta::worst_slack -min -corner $corner]]
}
close $channel
source flow/handoff/slack.tcl
write_port_slacks $::env(HANDOFF_SLACK).ports

# Resolved SDC
set sdc $views/cbe_${level}_$mode.sdc
write_sdc -no_timestamp -digits 6 $sdc.written
set input [open $sdc.written]
set text [read $input]
close $input
set output [open $sdc w]
puts $output "# cbe_$level, $mode mode, for hand-off"
puts $output "# Written by flow/handoff/resolve_sdc.tcl from constraints/cbe_${level}_$mode.sdc on the final database."
puts $output "# Port delays count from the clock arrival at the -reference_pin register, the one nearest the mean."
puts -nonewline $output $text
close $output
file delete $sdc.written
