# Last repairs on the routed partition, timed on extracted parasitics. A round runs only where the
# routed database misses setup, hold, slew or antenna rules, and otherwise passes the database on.
# extract_parasitics drops the router's patches from the database, so the routed parasitics come from a
# session of their own and this one extracts only after writing its database.

read_db build/core/6_2_route.odb
source flow/common/corners.tcl
source flow/common/rc.tcl
source flow/common/report.tcl
set ::clock_tree_built 1
read_sdc constraints/cbe_core_func.sdc
set_propagated_clock [all_clocks]
set_dont_use {sg13g2_lgcp_1 sg13g2_slgcp_1 sg13g2_sighold sg13g2_dfrbp_2 sg13g2_sdfbbp_1}
unset_case_analysis [get_ports {test_mode scan_en}]
set_routing_layers -signal Metal2-Metal5 -clock Metal2-Metal5
set_global_routing_layer_adjustment Metal2 0.65
set_global_routing_layer_adjustment Metal3 0.5
set_global_routing_layer_adjustment Metal4-Metal5 0.15
set reports build/core/reports
set block [ord::get_db_block]
set rules $::env(FLOW_HOME)/platforms/ihp-sg13g2/rcx_patterns.rules

proc read_parasitics {spef corners} {
    foreach corner $corners {
        read_spef -corner $corner $spef
    }
}

proc misses {} {
    set setup [sta::worst_slack -max]
    set hold [sta::worst_slack -min]
    set slew [sta::max_slew_violation_count]
    set cap [sta::max_capacitance_violation_count]
    puts [format "eco: worst setup %.3f ns, worst hold %.3f ns, %d slew and %d capacitance misses" \
        $setup $hold $slew $cap]
    return [expr {$setup < 0 || $hold < 0 || $slew > 0 || $cap > 0}]
}

proc report_all {file corners} {
    utl::teeFileBegin $file
    report_corners $corners
    report_checks -path_delay max -group_path_count 5 -digits 3
    report_checks -path_delay min -group_path_count 5 -digits 3
    report_check_types -max_slew -max_capacitance -max_fanout -violators
    utl::teeFileEnd
}

# Routed timing
read_parasitics build/core/6_2_route.spef $corners
report_all $reports/eco_before.txt $corners
set antennas [check_antennas -report_file $reports/eco_antenna_before.rpt]

# Drivers over their capacitance limit
# Placement's repair judged the long port nets on estimates, and a few come out over a buffer's limit
# once extracted. Each such driver takes the next larger buffer before the round below.
proc overloaded_drivers {} {
    tee -quiet -variable report {report_check_types -max_capacitance -violators}
    set drivers {}
    foreach {- pin} [regexp -all -line -inline {^(\S+)/\S+\s+[\d.]+\s+[\d.]+\s+-[\d.]+ \(VIOLATED\)} $report] {
        if {$pin ni $drivers} {
            lappend drivers $pin
        }
    }
    return $drivers
}
set larger {sg13g2_buf_1 sg13g2_buf_4 sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_8 sg13g2_buf_16
    sg13g2_sdfrbpq_1 sg13g2_sdfrbpq_2}
set upsized {}
foreach name [overloaded_drivers] {
    set master [get_property [get_cells $name] ref_name]
    if {[dict exists $larger $master]} {
        lappend upsized $name [dict get $larger $master]
    } else {
        puts "eco: $name ($master) is over its capacitance limit and has no larger buffer"
    }
}
puts "eco: [expr {[llength $upsized] / 2}] drivers over their capacitance limit to upsize"

# Nets that the router left with violations
# A clock root's non-default rule wants double spacing, which a pin between its neighbours on adjacent
# tracks can't give. Such a net loses the rule at the port and both nets of each marker are routed again.
set marked {}
set file [open $reports/route_drc.rpt]
foreach {- names} [regexp -all -inline {srcs:([^\n]*)} [read $file]] {
    foreach source $names {
        if {[regexp {^net:(.+)$} $source -> name] && $name ni $marked
                && ![[$block findNet $name] isSpecial]} {
            lappend marked $name
        }
    }
}
close $file
puts "eco: [llength $marked] nets in the router's violations"

source flow/core/keep_tree.tcl
keep_clock_nets

# Repair round
# New and resized cells take freed fill sites. The nets they touch lose their wires and are routed
# again from incremental guides.
set round 0
set timing [misses]
if {$timing || [llength $marked] > 0 || [llength $upsized] > 0} {
    set round 1
    remove_fillers
    global_route -start_incremental
    foreach {name cell} $upsized {
        replace_cell $name $cell
    }
    foreach name $marked {
        set net [$block findNet $name]
        if {[llength [$net getBTerms]] > 0} {
            $net setNonDefaultRule NULL
        }
        if {[$net getWire] ne "NULL"} {
            odb::dbWire_destroy [$net getWire]
        }
    }
    if {$timing} {
        repair_design
        repair_timing -setup -repair_tns 100 -max_passes 5
        repair_timing -hold -hold_margin 0.03 -max_buffer_percent 5
    }
    set locked [lock_tree_cells]
    detailed_placement
    unlock_cells $locked
    global_route -end_incremental
    detailed_route -output_drc $reports/eco_drc.rpt -droute_end_iter 64 -verbose 1
    filler_placement {sg13g2_fill_2 sg13g2_fill_1}
    global_connect
    set antennas [check_antennas -report_file $reports/eco_antenna.rpt]
}

# Antenna rounds
# Rerouted nets can break the rule again, so diodes and routing repeat up to three times.
set pass 0
while {$antennas > 0 && $pass < 3} {
    incr pass
    set round 1
    remove_fillers
    repair_antennas sg13g2_antennanp -iterations 1 -ratio_margin 20
    detailed_route -output_drc $reports/eco_antenna_drc.rpt -droute_end_iter 64 -verbose 1
    filler_placement {sg13g2_fill_2 sg13g2_fill_1}
    global_connect
    set antennas [check_antennas -report_file $reports/eco_antenna_after.rpt]
}

write_db build/core/6_3_eco.odb

if {$round} {
    define_process_corner -ext_model_index 0 X
    extract_parasitics -ext_model_file $rules
    report_all $reports/eco_after.txt $corners
    misses
}
