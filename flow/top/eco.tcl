# Timing ECO on the routed top with extracted parasitics, giving the final layout

source flow/top/setup.tcl
read_db $build/route.odb
source flow/top/rc.tcl
source flow/top/timing_report.tcl
source flow/top/crossings.tcl
source flow/top/views.tcl
source flow/core/keep_tree.tcl
set ::clock_tree_built 1
read_sdc constraints/cbe_top_func.sdc
set_dont_use [get_lib_cells $dont_use]
set_routing_layers -signal Metal2-TopMetal1 -clock Metal2-TopMetal1
read_views_spef route

set block [ord::get_db_block]
set route_options [list -output_drc $reports/eco_drc.rpt -verbose 1]
set fill_cells {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
set timing $reports/eco_timing.txt
file delete $timing
set channel [open $timing w]
puts $channel "Before the ECO, routed database and its extracted parasitics"
close $channel
report_corners $timing

# Misses on the routed database
# A round runs only where setup, hold, slew or capacitance miss, since incremental routing on CUGR's
# guides can stop (GRT-0232), and a clean route has nothing to gain from it.
set misses [expr {[sta::worst_slack -max] < 0 || [sta::worst_slack -min] < 0
  || [sta::max_slew_violation_count] > 0 || [sta::max_capacitance_violation_count] > 0}]
puts "ECO: [expr {$misses ? "repair round" : "nothing to repair"}]"

if {$misses} {
  # Cells before the ECO
  set before {}
  foreach inst [$block getInsts] {
    dict set before [$inst getName] [list [$inst getLocation] [[$inst getMaster] getName]]
  }

  # Repair
  # The test controls stay free, as in the earlier stages, so shift paths keep their hold repair.
  unset_case_analysis [get_ports {test_mode scan_en}]
  remove_fillers
  global_route -start_incremental

  # Antenna diodes off their nets
  # The Liberty's fanout limit of 8 counts the antenna diodes of earlier stages as loads, where sign-off
  # leaves them out. Repair then split nets that only the diodes took over the limit with buf_1 fanout
  # buffers, sized against bare pins since new nets have no parasitics here, and one such buffer drove
  # 0.37 pF with a 2.3 ns slew. So the diodes leave their nets while repair runs and join them again
  # after.
  set diodes {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne "sg13g2_antennanp"} continue
    set iterm [$inst findITerm A]
    if {[$iterm getNet] eq "NULL"} continue
    lappend diodes [list $iterm [$iterm getNet]]
    $iterm disconnect
  }
  repair_design
  repair_timing -setup -repair_tns 100
  foreach diode $diodes {
    lassign $diode iterm net
    $iterm connect $net
  }

  # Hold in functional mode only
  # With the test controls free, hold repair put delay cells at the output of a register whose Q also
  # feeds the next flop's SCD, ahead of its functional loads too. Shift paths got their hold repair at
  # global route, so the ECO repairs hold with the controls held as in functional mode.
  set_case_analysis 0 [get_ports {test_mode scan_en}]
  repair_timing -hold -hold_margin 0.05

  # Legalisation
  # Unchanged cells are locked while legalising, so only new and resized cells move and the routes of
  # the rest stay valid.
  proc unchanged {inst} {
    global before
    set name [$inst getName]
    return [expr {[dict exists $before $name] &&
      [dict get $before $name] eq [list [$inst getLocation] [[$inst getMaster] getName]]}]
  }
  set locked {}
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED" && [unchanged $inst]} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }

  # Wires of changed nets
  # Every net on a cell that is new, moved or resized loses its wires, so that both routers take it up.
  set changed {}
  foreach inst [$block getInsts] {
    if {[unchanged $inst]} continue
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [$net getSigType] in {SIGNAL CLOCK}} { dict set changed [$net getName] $net }
    }
  }
  dict for {name net} $changed {
    if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
  }
  puts "ECO: [dict size $changed] nets rerouted"
  global_route -end_incremental -congestion_report_file $reports/congestion_eco.rpt

  # Fill and detailed route
  filler_placement $fill_cells
  global_connect
  check_placement -verbose
  detailed_route {*}$route_options
}

# Antennas
for {set round 0} {$round < 3 && [check_antennas]} {incr round} {
  remove_fillers
  repair_antennas_with_crossings sg13g2_antennanp -iterations 5 -ratio_margin 30
  detailed_placement
  filler_placement $fill_cells
  global_connect
  detailed_route {*}$route_options
}
check_antennas -report_file $reports/final_antennas.txt

# Open ports
# The development route on this outline left the clk port's net short of its pin after the ECO, which
# only the port check found. Such a net is routed again, and the check runs once more on the result.
if {[reroute_open_ports $reports eco] > 0 && [reroute_open_ports $reports eco_again] > 0} {
  error "ports still open after a second reroute"
}
global_connect
write_views final

# Timing after the ECO
read_views_spef final
set channel [open $timing a]
puts $channel "\nAfter the ECO, final database and its extracted parasitics"
close $channel
report_corners $timing
report_level_paths $timing
foreach command {
  {report_checks -path_delay max -group_path_count 10 -fields {slew capacitance fanout} -digits 3}
  {report_checks -path_delay min -group_path_count 5 -digits 3}
  {report_check_types -max_slew -max_capacitance -max_fanout -violators}
} {
  tee -file $timing -append -quiet $command
}
