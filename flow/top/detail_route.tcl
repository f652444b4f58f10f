# Detailed routing of cbe_top, with fill, giving the routed database that the ECO starts from

source flow/top/setup.tcl
read_db $build/global_route.odb
source flow/top/rc.tcl
source flow/top/timing_report.tcl
source flow/top/crossings.tcl
source flow/top/views.tcl
set ::clock_tree_built 1
read_sdc constraints/cbe_top_func.sdc

# Global route of the final netlist
# The global-route stage repaired the netlist with incremental routes. A fresh route gives the guides
# and the figure that decide whether detailed routing starts.
set_routing_layers -signal Metal2-TopMetal1 -clock Metal2-TopMetal1
set_global_routing_layer_adjustment Metal2 0.65
set_global_routing_layer_adjustment Metal3 0.5
set_global_routing_layer_adjustment Metal4-Metal5 0.15
# CUGR leaves Metal2 all but unused, so Metal4 and TopMetal1 carry every net out of the partition's
# pin edges. They keep their whole capacity. FastRoute routes this top with no overflow but puts no wire
# on TopMetal1 over the partition, so its routes send the clock crossings round the east end (hold read
# -2.7 ns on them), and detailed routing follows CUGR's guides instead.
set_global_routing_layer_adjustment Metal4 0.0
set_global_routing_layer_adjustment TopMetal1 0.0
tee -variable routing {global_route -use_cugr -verbose}
if {![regexp {Total wire overflow:\s+(\d+)} $routing -> overflow]} {
  error "no overflow figure in the global router's report"
}
regexp {Bottleneck:\s+\((\d+), (\d+), (\d+)\)} $routing -> bottleneck_layer bottleneck_x bottleneck_y

# Overflow
# Detailed routing starts only from a global route without overflow. The stream pins once sat on every
# Metal2 track of a 20 um gap and left 8 units there, which the detailed router absorbed. They now sit
# on every third track of a 40 um gap.
if {$overflow > 0} {
  error "global routing left $overflow wire overflow, worst at gcell ($bottleneck_x, $bottleneck_y), so detailed routing does not start"
}
repair_antennas_with_crossings sg13g2_antennanp -iterations 5 -ratio_margin 30
check_placement -verbose

# Fill
# Fill cells go in ahead of detailed routing, so the router sees their rails. No decap cells, which
# take Metal1 that the router needs.
set fill_cells {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
filler_placement $fill_cells
global_connect
check_placement -verbose

# Detailed route
set route_options [list \
  -output_drc $reports/route_drc.rpt -verbose 1]
detailed_route {*}$route_options

# Antennas
# A diode needs room, so fill comes out around each repair and goes back in before the next route.
for {set round 0} {$round < 3 && [check_antennas]} {incr round} {
  remove_fillers
  repair_antennas_with_crossings sg13g2_antennanp -iterations 5 -ratio_margin 30
  detailed_placement
  filler_placement $fill_cells
  global_connect
  detailed_route {*}$route_options
}
check_antennas -report_file $reports/route_antennas.txt
global_connect
write_views route

# Timing with extracted parasitics
read_views_spef route
set timing $reports/route_timing.txt
file delete $timing
report_corners $timing
report_level_paths $timing
foreach command {
  {report_checks -path_delay max -group_path_count 10 -fields {slew capacitance fanout} -digits 3}
  {report_checks -path_delay min -group_path_count 5 -digits 3}
  {report_check_types -max_slew -max_capacitance -max_fanout -violators}
} {
  tee -file $timing -append -quiet $command
}
