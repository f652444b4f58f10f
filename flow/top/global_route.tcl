# Global routing of cbe_top, with antenna protection of the partition's nets

source flow/top/setup.tcl
read_db $build/cts.odb
source flow/top/rc.tcl
source flow/top/timing_report.tcl
source flow/top/crossings.tcl
set ::clock_tree_built 1
read_sdc constraints/cbe_top_func.sdc
set_dont_use [get_lib_cells $dont_use]

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Tracks
# The floorplan laid Metal1 to Metal5 tracks on the cells' grid, 0.48 um across and 0.42 um up, in
# place of the platform's. We only check that they are still there.
foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
  set grid [$block findTrackGrid [[ord::get_db_tech] findLayer $layer]]
  set x_pitch [expr {[lindex [$grid getGridX] 1] - [lindex [$grid getGridX] 0]}]
  set y_pitch [expr {[lindex [$grid getGridY] 1] - [lindex [$grid getGridY] 0]}]
  if {$x_pitch != round(0.48 * $dbu) || $y_pitch != round(0.42 * $dbu)} {
    error "$layer tracks are $x_pitch by $y_pitch database units, not 0.48 by 0.42 um"
  }
}

# Routing layers
# TopMetal2 belongs to the chip. Metal2 and Metal3 carry the cells' pin access and the partition's
# pins, so the router leaves more of them free.
set_routing_layers -signal Metal2-TopMetal1 -clock Metal2-TopMetal1
set_global_routing_layer_adjustment Metal2 0.65
set_global_routing_layer_adjustment Metal3 0.5
set_global_routing_layer_adjustment Metal4-Metal5 0.15
# CUGR leaves Metal2 all but unused, so Metal4 and TopMetal1 carry every net out of the partition's
# pin edges. They keep their whole capacity, because the gcell row on those edges lies mostly over
# the partition and the stream pins' 28 nets have only about 0.6 of each track there.
set_global_routing_layer_adjustment Metal4 0.0
set_global_routing_layer_adjustment TopMetal1 0.0

# Antenna diodes at the partition
# The partition's abstract carries no antenna areas, so the checker sees neither the gates behind its
# inputs nor the diffusion of its drivers. A diode goes beside each partition input pin and beside each
# gate that a partition output drives, before routing, so that the diffusion is there whatever the
# router does.
set diode_master [[ord::get_db] findMaster sg13g2_antennanp]
set partition [$block findInst u_core]
set diodes 0
proc add_diode {net x y} {
  global block diode_master diodes
  set diode [odb::dbInst_create $block $diode_master "partition_diode_$diodes"]
  $diode setLocation $x $y
  $diode setPlacementStatus PLACED
  [$diode findITerm A] connect $net
  incr diodes
}

foreach iterm [$partition getITerms] {
  set net [$iterm getNet]
  if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} continue
  if {[$iterm isInputSignal]} {
    lassign [$iterm getAvgXY] found x y
    add_diode $net $x $y
  } elseif {[$iterm isOutputSignal]} {
    foreach load [$net getITerms] {
      if {[$load getInst] eq $partition} continue
      lassign [$load getAvgXY] found x y
      add_diode $net $x $y
    }
  }
}
puts "Partition antenna diodes: $diodes"
global_connect
detailed_placement
check_placement -verbose

# Global route
# FastRoute puts no wire on TopMetal1 over the partition, whose abstract blocks Metal1 to Metal5, so
# nets between the north and south channels detour round the east end. The CUGR router takes TopMetal1
# there.
tee -variable routing [list global_route -use_cugr -allow_congestion -congestion_report_file $reports/congestion.rpt \
  -verbose]
regexp {Total wire overflow:\s+(\d+)} $routing -> overflow

# Antennas
repair_antennas_with_crossings sg13g2_antennanp -iterations 5 -ratio_margin 30
check_placement -verbose
global_connect
check_antennas -report_file $reports/global_route_antennas.txt

# Repair with global-route parasitics
# One round, judged on the wires of this route. Incremental rerouting inside the repair stopped with
# GRT-0232 and GRT-0228 on CUGR's guides, so the repaired netlist is routed afresh where detailed
# routing starts. Hold repair on global-route parasitics stopped with GRT-0232 too, so it takes
# placement estimates, which serve the short hold paths.
# Timing on the global routes, before repair
# Placement estimates can't see a net that the router sends the long way, so the routes themselves are
# timed here first.
estimate_parasitics -global_routing
set routed_worst [sta::time_sta_ui [sta::worst_slack_scene [sta::find_scene $slow] max]]
set timing $reports/global_route_timing.txt
file delete $timing
set channel [open $timing w]
puts $channel "Global-route parasitics, before repair"
close $channel
report_corners $timing
set channel [open $timing a]
puts $channel "\nPlacement estimates, after repair"
close $channel

unset_case_analysis [get_ports {test_mode scan_en}]
repair_design
repair_timing -setup -repair_tns 100
estimate_parasitics -placement
repair_timing -hold -hold_margin 0.05
cross_partition SIGNAL sg13g2_buf_8 crossing
detailed_placement
set_case_analysis 0 [get_ports {test_mode scan_en}]
global_connect

# Timing after repair
# Nets that the repair changed have no guides, so this report takes placement estimates throughout.
estimate_parasitics -placement
report_corners $timing
report_level_paths $timing
foreach command {
  {report_checks -path_delay max -group_path_count 10 -fields {slew capacitance fanout} -digits 3}
  {report_checks -path_delay min -group_path_count 5 -digits 3}
  {report_check_types -max_slew -max_capacitance -max_fanout -violators}
} {
  tee -file $timing -append -quiet $command
}

# Setup before detailed routing
# A setup miss of more than 0.3 ns at the slow corner after repair stops the flow here, because its cause
# lies in placement or in the tree and not in the wires. After repair the changed nets have no routes, so
# placement estimates judge the repaired netlist. The worst slack on the routes before repair is
# reported beside it. Overflow is judged where detailed routing starts.
set worst [sta::time_sta_ui [sta::worst_slack_scene [sta::find_scene $slow] max]]
set channel [open $timing a]
puts $channel "\nWire overflow of the first global route, before repair: $overflow"
puts $channel [format "Worst setup at %s: %.3f ns on global routes before repair, %.3f ns on estimates after" $slow $routed_worst $worst]
close $channel
if {$worst < -0.3} {
  write_db $build/global_route_failed.odb
  error "setup slack $worst ns at $slow after global routing and repair, see $timing"
}
write_db $build/global_route.odb
