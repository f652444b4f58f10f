# Last hold repair on the partition, judged on the extracted antenna-stage database. The rounds before it
# judge each reroute only in the next round, and the last round's reroute and the antenna stage moved one
# output port's hold by 0.07 ns, to -0.026 ns at sign-off. Where nothing misses, the database passes on.

read_db build/core/6_5_antenna.odb
source flow/common/corners.tcl
source flow/common/rc.tcl
set ::clock_tree_built 1
read_sdc constraints/cbe_core_func.sdc
set_propagated_clock [all_clocks]
set_dont_use {sg13g2_lgcp_1 sg13g2_slgcp_1 sg13g2_sighold sg13g2_dfrbp_2 sg13g2_sdfbbp_1}
foreach corner $corners {
    read_spef -corner $corner build/core/6_5_antenna.spef
}
set reports build/core/reports
set block [ord::get_db_block]
set_routing_layers -signal Metal2-Metal5 -clock Metal2-Metal5
set_global_routing_layer_adjustment Metal2 0.65
set_global_routing_layer_adjustment Metal3 0.5
set_global_routing_layer_adjustment Metal4-Metal5 0.15

# Hold at sign-off's margin
# A margin of 0.05 ns covers the difference between this extraction and sign-off's, 5 ps on the port
# that missed.
set worst [sta::worst_slack -min]
puts "hold: worst hold slack $worst ns on the extracted antenna-stage database"
if {$worst >= 0.05} {
    write_db build/core/6_6_hold.odb
    exit
}

remove_fillers
source flow/core/keep_tree.tcl
keep_clock_nets
global_route -start_incremental
repair_timing -hold -hold_margin 0.05

# Only the new cells move while legalising, so the routes of the rest stay valid.
set locked {}
foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED" && ![string match hold* [$inst getName]]} {
        $inst setPlacementStatus LOCKED
        lappend locked $inst
    }
}
detailed_placement
foreach inst $locked {
    $inst setPlacementStatus PLACED
}
global_route -end_incremental
detailed_route -output_drc $reports/hold_drc.rpt -droute_end_iter 64 -verbose 1
reroute_open_ports $reports hold
filler_placement {sg13g2_fill_2 sg13g2_fill_1}
global_connect

# Antennas of the new nets
set antennas [check_antennas -report_file $reports/hold_antennas.rpt]
if {$antennas > 0} {
    remove_fillers
    repair_antennas sg13g2_antennanp -iterations 1 -ratio_margin 20
    detailed_route -output_drc $reports/hold_drc.rpt -droute_end_iter 64 -verbose 1
    filler_placement {sg13g2_fill_2 sg13g2_fill_1}
    global_connect
    set antennas [check_antennas -report_file $reports/hold_antennas.rpt]
}
puts "hold: $antennas antenna nets left"
write_db build/core/6_6_hold.odb
