# One round of the partition's timing ECO on the kit's cell views
# Each round reads the database of the round before it with parasitics extracted as sign-off extracts
# them, repairs with margin, and routes only what it changed. Make runs up to three rounds, since a
# round's reroute moves other wires too and only the next extraction shows what that cost. A round
# that would change nothing writes nothing.

set round $::env(ECO_ROUND)
set reports $::env(ECO_REPORTS)
file mkdir $reports
read_db $::env(ECO_DB)
source flow/common/corners.tcl
source flow/common/rc.tcl
source flow/core/keep_tree.tcl
source eco/common.tcl
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Parasitics, then constraints
# The port budgets count from the registers' mean clock arrival, which the SDC reads off the extracted
# tree, so the parasitics come first.
foreach corner $corners {
    read_spef -corner $corner $::env(ECO_SPEF)_$corner.spef
}

# Repair keeps the extracted parasitics of the nets that it leaves alone and estimates those that it
# changes from their placement. Estimates from the incremental global route stopped on a net whose
# guides reach only one of its two pins (RSZ-0074), and with no source at all a changed net has no wire.
est::set_parasitics_src placement
set ::clock_tree_built 1
read_sdc constraints/cbe_core_func.sdc
set_propagated_clock [all_clocks]
set_dont_use {sg13g2_lgcp_1 sg13g2_slgcp_1 sg13g2_sighold sg13g2_dfrbp_2 sg13g2_sdfbbp_1}

# Shift mode's input budgets
# Shift mode holds every input from 0 ns, where functional mode gives the read data 0.1 ns, so hold is
# judged here on the shift budgets, the stricter of the two.
set_input_delay {*}[at_mean_arrival clk] -min 0.0 [get_ports {code_a_dout[*] code_b_dout[*] count_a_dout[*] count_b_dout[*]}]

set setup_margin 0.12
set hold_margin 0.06
report_round $reports/round_${round}_before.txt "Round $round, before repair"
if {$round eq "final"} exit
set needed [expr {[worst_setup $slow_corner] < $setup_margin - 0.04 || [worst_hold] < $hold_margin - 0.03
    || [electrical_misses] > 0 || [llength [slow_reset_nets 0.6]] > 0}]
if {!$needed} {
    puts "ECO round $round: nothing to repair"
    exit
}

set_routing_layers -signal Metal2-Metal5 -clock Metal2-Metal5
set_global_routing_layer_adjustment Metal2 0.65
set_global_routing_layer_adjustment Metal3 0.5
set_global_routing_layer_adjustment Metal4-Metal5 0.15

set before [cell_snapshot]
remove_fillers
keep_clock_nets
global_route -start_incremental

# New nets are estimated at sign-off's slow capacitance of a long Metal2 or Metal3 run, 0.28 fF/um.
set_wire_rc -signal -resistance 2.07259e-03 -capacitance 2.8e-04

# Output hold, judged on the extracted parasitics before anything changes
repair_output_hold $hold_margin sg13g2_dlygate4sd1_1 hold_output_${round}

# Reset branches
build_reset_branches 0.6 reset_tree_${round}

# Repair
repair_design -cap_margin 15 -slew_margin 10
repair_timing -setup -setup_margin $setup_margin -skip_buffer_removal -repair_tns 100
repair_timing -hold -hold_margin $hold_margin -skip_buffer_removal

legalize_changed $before
set changed [reroute_changed $before]
puts "ECO round $round: [dict size $changed] nets rerouted"
global_route -end_incremental -congestion_report_file $reports/round_${round}_congestion.rpt
detailed_route -output_drc $reports/round_${round}_drc.rpt -droute_end_iter 64 -verbose 1
reroute_open_ports $reports eco_round_$round
filler_placement {sg13g2_fill_2 sg13g2_fill_1}
global_connect
repair_new_antennas $reports/round_${round}_antennas.rpt {sg13g2_fill_2 sg13g2_fill_1}
write_db $::env(ECO_OUT)
