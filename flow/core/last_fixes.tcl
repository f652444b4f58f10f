# One round of last fixes on the routed partition, after the ECO: gates that still break an antenna rule,
# drivers near their capacitance or slew limit at sign-off's slow extraction, and hold. Make runs up to three
# rounds, each in its own session on the last round's database and parasitics, since extraction drops
# the router's patches from the database it runs in. A round that would change nothing writes nothing.

set round $::env(LAST_FIXES_ROUND)
read_db $::env(LAST_FIXES_DB)
source flow/common/corners.tcl
source flow/common/rc.tcl
set ::clock_tree_built 1
read_sdc constraints/cbe_core_func.sdc
set_propagated_clock [all_clocks]
set_dont_use {sg13g2_lgcp_1 sg13g2_slgcp_1 sg13g2_sighold sg13g2_dfrbp_2 sg13g2_sdfbbp_1}
foreach corner $corners {
    read_spef -corner $corner $::env(LAST_FIXES_SPEF)
}
set reports build/core/reports
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set_routing_layers -signal Metal2-Metal5 -clock Metal2-Metal5
set_global_routing_layer_adjustment Metal2 0.65
set_global_routing_layer_adjustment Metal3 0.5
set_global_routing_layer_adjustment Metal4-Metal5 0.15

# Antenna gates
# On such a net the router joins the ECO's diode through Metal3, so the gate's Metal2 island still sees no
# diffusion, and routing the net again from scratch gave the same result twice. A buf_8 beside each gate
# of the net takes the island on an input 3.2 times as large as a scan input's, which brings the ratio
# under the limit, and the gate itself hangs on a short net from the buffer's output.
set antennas [check_antennas -report_file $reports/antenna_before.rpt]
set file [open $reports/antenna_before.rpt]
set antenna_pins [regexp -all -line -inline {^\s+Pin:\s+(\S+)} [read $file]]
close $file

# Electrical margins
# Sign-off extracts its slow corner with 1.12 times the kit's nominal capacitance and counts antenna
# diodes as load, while every buffer's limit is the same 0.30 pF, so a long net needs another buffer,
# not a larger one. Repair keeps 15% below the capacitance limit and 10% below the slew limit on the
# extracted nets, and estimates the nets it changes at 0.28 fF/um, the extracted figure of the long Metal2
# and Metal3 runs with that factor, where the flow's estimate says 0.17.
proc electrical_misses {} {
    tee -quiet -variable report {report_check_types -max_capacitance -max_slew -violators}
    return [llength [regexp -all -line -inline {^\S+\s+[\d.]+\s+[\d.]+\s+-[\d.]+ \(VIOLATED\)} $report]]
}

proc cell_snapshot {} {
    set cells {}
    foreach inst [[ord::get_db_block] getInsts] {
        dict set cells [$inst getName] [list [$inst getLocation] [[$inst getMaster] getName]]
    }
    return $cells
}

puts "last fixes: round $round, $antennas antenna nets, [electrical_misses] drivers over their limits at nominal\
    capacitance"

# Repair
# Routing a round's repairs moves other wires too. One net from a placement buffer to an output buffer
# 1.3 mm away grew from 0.23 to 0.33 pF in such a reroute, so the next round judges this one's result.
remove_fillers
set before [cell_snapshot]
source flow/core/keep_tree.tcl
keep_clock_nets
global_route -start_incremental
set_wire_rc -signal -resistance 2.07259e-03 -capacitance 2.8e-04

set index [expr {$round * 1000}]
foreach {- name} $antenna_pins {
    set name [string map {\\ {}} $name]
    set inst [$block findInst [string map {[ \\[ ] \\]} [file dirname $name]]]
    lassign [$inst getLocation] x y
    puts "last fixes: buffer for $name"
    insert_buffer -buffer_cell sg13g2_buf_8 -load_pins [get_pins $name] \
        -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]] \
        -buffer_name antenna_buffer_$index -net_name antenna_net_$index
    incr index
}

repair_design -cap_margin 15 -slew_margin 10

# Hold
# Resizing a port's buffer in an earlier round took 0.017 ns of hold from an output budget at the fast
# corner, so each round repairs hold again.
repair_timing -hold -hold_margin 0.05
if {[cell_snapshot] eq $before} {
    puts "last fixes: round $round changes nothing"
    exit
}

set locked [lock_tree_cells]
detailed_placement
unlock_cells $locked
global_route -end_incremental
detailed_route -output_drc $reports/last_fixes_drc_$round.rpt -droute_end_iter 64 -verbose 1
reroute_open_ports $reports last_fixes_$round
filler_placement {sg13g2_fill_2 sg13g2_fill_1}
global_connect
set antennas [check_antennas -report_file $reports/antenna_after.rpt]
puts "last fixes: round $round leaves $antennas antenna nets"
write_db $::env(LAST_FIXES_OUT)
