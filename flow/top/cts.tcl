# Clock trees of cbe_top, then repair with propagated clocks at the slow and fast corners
#
# The plan. The partition's clock pin is a sink whose insertion delay the tree builder reads from the
# partition's Liberty views (its clock tree path, about 1.8 ns at the slow corner), so the top clocks that
# pin early by that much and the partition's registers land with the top's. Each SRAM hangs on the clock
# gate of its own capture registers, a gated subtree ahead of them. Leaves drive at most 8 sinks and reach
# no register more than 150 um from their buffer. Nets that run between the channels cross the partition
# at planned TopMetal1 columns. Every register on a port path, through logic or not, is brought within
# 0.25 ns of the latest of them but no later than 0.15 ns after the mean of all clk registers and SRAM
# clock pins, and every other register and SRAM clock pin on clk within 0.4 ns of that mean, with delay
# cells at its clock pin.

source flow/top/setup.tcl
read_db $build/place.odb
source flow/top/rc.tcl
source flow/top/timing_report.tcl
read_sdc constraints/cbe_top_func.sdc
set_dont_use [get_lib_cells $dont_use]
set_routing_layers -signal Metal2-TopMetal1 -clock Metal2-TopMetal1

set block [ord::get_db_block]

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { return [$iterm getInst] }
  }
  return ""
}

# SRAM clock pins
# The tree builder puts the SRAMs on one macro tree with the partition and delays them to match the
# partition's insertion delay, which clocks them after their own capture registers. We take their clock
# pins off clk while the tree is built and then hang each SRAM on the clock gate of its capture
# registers, so the SRAM is clocked a gate and a gated subtree (about 0.7 ns at the slow corner) ahead of
# them. The SRAM spends that lead on its access time and on the 0.85 ns hold of its inputs.
set sram_clocks {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ni [list $codeword_master $count_master]} continue
  set register [lindex [lsearch -all -inline -not -exact \
    [lmap iterm [[[$inst findITerm "A_DOUT\[0\]"] getNet] getITerms] { $iterm getInst }] $inst] 0]
  set gate [driver_of [[$register findITerm CLK] getNet]]
  if {[[$gate getMaster] getName] ne "sg13g2_slgcp_1"} {
    error "[$inst getName]: no clock gate behind its capture register [$register getName]"
  }
  foreach pin {A_CLK A_BIST_CLK} {
    set iterm [$inst findITerm $pin]
    dict lappend sram_clocks [$gate getName] $iterm
    $iterm disconnect
  }
}

# Clock trees
# The partition's clk pin stays a sink, and the tree builder reads its insertion delay (the Liberty's
# clock tree path) and clocks the pin that much ahead of the top's registers. Leaves drive at most 8
# sinks because the kit's fanout limit of 8 holds on clock nets too.
estimate_parasitics -placement
clock_tree_synthesis -sink_clustering_enable -sink_clustering_size 8 -sink_clustering_max_diameter 100 \
  -distance_between_buffers 200 -balance_levels -repair_clock_nets

# SRAMs beside their clock gates
# A buffer goes in front of each capture clock gate and drives the gate and the SRAM's two clock pins.
set dbu [$block getDbUnitsPerMicron]
set index 0
dict for {gate_name iterms} $sram_clocks {
  set gate [$block findInst $gate_name]
  lassign [$gate getLocation] x y
  insert_buffer -buffer_cell sg13g2_buf_8 -load_pins [get_pins $gate_name/CLK] \
    -location [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]] \
    -buffer_name clkbuf_sram_$index -net_name clknet_sram_$index
  set net [[$gate findITerm CLK] getNet]
  foreach iterm $iterms {
    $iterm connect $net
  }
  incr index
}

# Clock fanout
# Where the H-tree's branches are shorter than the buffer distance the builder leaves out their buffers,
# and the root of ring_clk then drove 32 leaf buffers. Such a net gets a level of buffers, each driving
# at most 8 of its loads in order along the row.
set fanout_limit 8
set level 0
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK"} continue
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} { lappend loads $iterm }
  }
  if {[llength $loads] <= $fanout_limit} continue
  set loads [lsort -integer -index 1 [lsort -integer -index 2 \
    [lmap iterm $loads { list $iterm {*}[lrange [$iterm getAvgXY] 1 2] }]]]
  for {set first 0} {$first < [llength $loads]} {incr first $fanout_limit} {
    set group [lrange $loads $first [expr {$first + $fanout_limit - 1}]]
    set pins [lmap load $group { get_pins [[[lindex $load 0] getInst] getName]/[[[lindex $load 0] getMTerm] getName] }]
    insert_buffer -buffer_cell sg13g2_buf_16 -load_pins $pins -buffer_name clkbuf_split_$level \
      -net_name clknet_split_$level
    incr level
  }
  puts "[$net getName]: [llength $loads] loads split over [expr {([llength $loads] + $fanout_limit - 1) / $fanout_limit}] buffers"
}

# Leaf lengths
# A leaf net may reach a register far from its buffer where the builder's clusters straddle a gap. One
# capture register sat 560 um from its buffer and saw 172 ps of clock slew at the typical corner, against
# 150. Registers more than 150 um from the driver of their leaf get a buffer of their own at their centre.
set leaf_limit [expr {150 * $dbu}]
set leaf_index 0
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK"} continue
  set driver [$net getFirstOutput]
  if {$driver eq "NULL"} continue
  lassign [$driver getAvgXY] found driver_x driver_y
  set far {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal] || [[$iterm getMTerm] getName] ne "CLK"} continue
    lassign [$iterm getAvgXY] found x y
    if {abs($x - $driver_x) + abs($y - $driver_y) > $leaf_limit} {
      lappend far [list $iterm $x $y]
    }
  }
  if {$far eq {}} continue
  set x [expr {[tcl::mathop::+ {*}[lmap load $far { lindex $load 1 }]] / [llength $far] / double($dbu)}]
  set y [expr {[tcl::mathop::+ {*}[lmap load $far { lindex $load 2 }]] / [llength $far] / double($dbu)}]
  set pins [lmap load $far { get_pins [[[lindex $load 0] getInst] getName]/CLK }]
  insert_buffer -buffer_cell sg13g2_buf_8 -load_pins $pins -location [list $x $y] \
    -buffer_name clkbuf_leaf_$leaf_index -net_name clknet_leaf_$leaf_index
  puts [format "%s: %d registers more than 150 um from the driver get clkbuf_leaf_%d" [$net getName] [llength $far] $leaf_index]
  incr leaf_index
}

# Clock crossings
# Six of the tree's nets, the clk port's own among them, run from one channel to the other. Routed, the
# port's net took 0.50 pF against 0.22 estimated, since it went round the east end, and the SRAMs in
# the south channel were clocked 1.06 ns later than the tree had them, with hold misses of up to 1.03 ns
# at the slow corner. These nets cross at planned columns through buf_16 pairs, as the signal nets do.
source flow/top/crossings.tcl
cross_partition CLOCK sg13g2_buf_16 clock_crossing
detailed_placement

# Constraints with the tree built
# Port budgets now count from the mean clock arrival at the registers, so the SDC is read again.
set ::clock_tree_built 1
read_sdc constraints/cbe_top_func.sdc
set report $reports/cts_tree.txt
file delete $report
estimate_parasitics -placement

# Port registers
# Sign-off holds the registers on port paths within 0.5 ns of their mean clock arrival. Timing paths
# name them, through any logic, in the functional mode that this SDC sets. The scan ports' first and
# last flops are found by tracing buffers from the ports, since scan_en is held at 0 here. The first
# flops of the two top chains are capture registers behind a clock gate, about 1 ns later than the
# controller's registers at pd_ack, rst_n and pd_req.
proc register_of {pin} {
  set inst [sta::sta_to_db_inst [get_cells -of_objects $pin]]
  if {$inst eq "NULL" || $inst eq "" || [[$inst getMaster] isBlock] || [$inst findITerm CLK] eq "NULL"} { return "" }
  return [$inst getName]
}

proc port_registers {} {
  set block [ord::get_db_block]
  set found {}
  set skip {clk ring_clk test_mode scan_en}
  foreach port [get_ports -filter "direction == input"] {
    if {[get_full_name $port] in $skip || [string match ring_* [get_full_name $port]]} continue
    foreach path_end [find_timing_paths -from $port -path_delay max -group_path_count 1000 \
        -endpoint_path_count 1 -unique_paths_to_endpoint] {
      set register [register_of [get_property $path_end endpoint]]
      if {$register ne ""} { dict set found $register 1 }
    }
  }
  foreach port [get_ports -filter "direction == output"] {
    if {[string match ring_* [get_full_name $port]]} continue
    foreach path_end [find_timing_paths -to $port -path_delay max -group_path_count 1000 \
        -endpoint_path_count 1000 -unique_paths_to_endpoint] {
      set register [register_of [get_property $path_end startpoint]]
      if {$register ne ""} { dict set found $register 1 }
    }
  }

  foreach bterm [$block getBTerms] {
    if {![string match scan_* [$bterm getName]] || [$bterm getName] eq "scan_en"} continue
    set frontier [list [$bterm getNet]]
    for {set depth 0} {$depth < 8 && $frontier ne {}} {incr depth} {
      set next {}
      foreach net $frontier {
        foreach iterm [$net getITerms] {
          set inst [$iterm getInst]
          set master [[$inst getMaster] getName]
          if {[$bterm getIoType] eq "INPUT" && [$iterm isOutputSignal]} continue
          if {[$bterm getIoType] eq "OUTPUT" && ![$iterm isOutputSignal]} continue
          if {[regexp {_(buf|dlygate|antenna)} $master]} {
            foreach other [$inst getITerms] {
              set other_net [$other getNet]
              if {![$other isInputSignal] && ![$other isOutputSignal]} continue
              if {$other_net ne "NULL" && $other_net ne $net} {
                lappend next $other_net
              }
            }
          } elseif {[$inst findITerm CLK] ne "NULL"} {
            dict set found [$inst getName] 1
          }
        }
      }
      set frontier $next
    }
  }
  return [dict keys $found]
}

proc slow_clock_arrival {inst} {
  global slow
  # The arrival lookup reads the timing that measure brings up to date.
  ::clock_arrival::measure clk
  set arrival [::clock_arrival::at_vertex [lindex [[get_pins $inst/CLK] vertices] 0] rise 1]
  if {![dict exists $arrival clk]} { return "" }
  return [sta::time_sta_ui [dict get [dict get $arrival clk] $slow]]
}

# Delay cells ahead of a register's clock pin until it is clocked no earlier than the target
set delay_index 0
proc delay_clock {register target} {
  global delay_index
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  for {set round 0} {$round < 6} {incr round} {
    set short [expr {$target - [slow_clock_arrival $register]}]
    if {$short <= 0} break
    set cell [expr {$short > 0.6 ? "sg13g2_dlygate4sd3_1" : ($short > 0.3 ? "sg13g2_dlygate4sd1_1" : "sg13g2_buf_2")}]
    lassign [[$block findInst $register] getLocation] x y
    insert_buffer -buffer_cell $cell -load_pins [get_pins $register/CLK] \
      -location [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]] \
      -buffer_name clkdelay_$delay_index -net_name clknet_delay_$delay_index
    incr delay_index
    estimate_parasitics -placement
  }
}

# Sinks on clk and their mean
# Registers and SRAM clock pins count alike. The partition's clock pin is not counted, since the tree
# clocks it early by its own insertion delay.
proc clk_arrival {pin} {
  global slow
  set arrival [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise 1]
  if {![dict exists $arrival clk]} { return "" }
  return [sta::time_sta_ui [dict get [dict get $arrival clk] $slow]]
}

set sink_pins {}
foreach pin [all_registers -clock_pins] {
  set register [register_of $pin]
  if {$register ne "" && "clk" in [lmap clock [get_property $pin clocks] { get_name $clock }]} {
    lappend sink_pins $register/CLK
  }
}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ni [list $codeword_master $count_master]} continue
  foreach pin {A_CLK A_BIST_CLK} {
    lappend sink_pins [$inst getName]/$pin
  }
}
::clock_arrival::measure clk
set arrivals [lmap pin $sink_pins { clk_arrival [get_pins $pin] }]
set arrivals [lsearch -all -inline -not -exact $arrivals ""]
set mean [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]

# Port registers
# They are aligned to the latest of them, but no later than 0.15 ns after the mean of all sinks. On the
# first route of this outline the latest port register was estimated 0.65 ns after the mean and routed
# 0.6 ns earlier than that, so the others, delayed to it, ended up to 0.62 ns late against our clock
# report's 0.5 ns. With the bound at 0.25 ns, a delayed register routed 0.12 ns later than its estimate
# and ended 0.504 ns after the mean of both levels.
set registers [lmap register [port_registers] { expr {[slow_clock_arrival $register] eq "" ? [continue] : $register} }]
set latest [tcl::mathfunc::max {*}[lmap register $registers { slow_clock_arrival $register }]]
set port_target [expr {min($latest - 0.25, $mean + 0.15)}]
foreach register $registers {
  delay_clock $register $port_target
  puts [format "Port register %s: clock at %.3f ns, latest %.3f ns, target %.3f ns" $register \
    [slow_clock_arrival $register] $latest $port_target]
}

# Early sinks
# Every register and SRAM clock pin on clk stays within 0.5 ns of the mean at each corner, which our
# clock report checks. Sinks that the tree clocks more than 0.4 ns ahead of the mean at the slow corner
# get a delay cell, one for the early sinks of each net, in up to four rounds, until they are within
# 0.25 ns of it. Most are in the east block beside the root. The SRAMs, which the plan clocks a gate and
# a gated subtree ahead of their capture registers, came out up to 0.82 ns early on the first route of
# this outline, so their clock pins are delayed in the same way, with their capture gate left in place.
set dbu [$block getDbUnitsPerMicron]
for {set round 0} {$round < 4} {incr round} {
  ::clock_arrival::measure clk
  set early {}
  foreach pin $sink_pins {
    set arrival [clk_arrival [get_pins $pin]]
    if {$arrival ne "" && $arrival < $mean - ($round == 0 ? 0.4 : 0.25)} {
      set net [[sta::sta_to_db_pin [get_pins $pin]] getNet]
      dict lappend early [$net getName] [list $pin $arrival]
    }
  }
  if {$early eq {}} break
  dict for {net members} $early {
    set latest [tcl::mathfunc::max {*}[lmap member $members { lindex $member 1 }]]
    set short [expr {$mean - 0.25 - $latest}]
    set cell [expr {$short > 0.6 ? "sg13g2_dlygate4sd3_1" : ($short > 0.3 ? "sg13g2_dlygate4sd1_1" : "sg13g2_buf_2")}]
    set x 0
    set y 0
    foreach member $members {
      lassign [[sta::sta_to_db_pin [get_pins [lindex $member 0]]] getAvgXY] - pin_x pin_y
      incr x $pin_x
      incr y $pin_y
    }
    set x [expr {$x / [llength $members] / double($dbu)}]
    set y [expr {$y / [llength $members] / double($dbu)}]
    insert_buffer -buffer_cell $cell -load_pins [lmap member $members { get_pins [lindex $member 0] }] \
      -location [list $x $y] -buffer_name clkdelay_$delay_index -net_name clknet_delay_$delay_index
    incr delay_index
  }
  estimate_parasitics -placement
  puts [format "Early sinks, round %d: %d nets delayed, mean %.3f ns" $round [dict size $early] $mean]
}
::clock_arrival::measure clk
foreach pin $sink_pins {
  set arrival [clk_arrival [get_pins $pin]]
  if {$arrival ne "" && abs($arrival - $mean) > 0.4} {
    puts [format "Sink %s: clock at %.3f ns, mean %.3f ns" $pin $arrival $mean]
  }
}
detailed_placement
estimate_parasitics -placement
report_macro_clocks $report
tee -file $report -append -quiet {report_clock_skew -digits 3}
tee -file $report -append -quiet {report_clock_latency -digits 3}

# Timing repair
# The test controls stay free while repairing, as in placement, so their fanout is buffered and the
# shift paths get hold repair too.
unset_case_analysis [get_ports {test_mode scan_en}]
repair_design
estimate_parasitics -placement
repair_timing -setup -repair_tns 100
repair_timing -hold -hold_margin 0.05
cross_partition SIGNAL sg13g2_buf_8 crossing
detailed_placement
check_placement -verbose
set_case_analysis 0 [get_ports {test_mode scan_en}]

# Port nets on the default rule
# The tree gives its nets double spacing, but the north edge's pins stand 0.48 um apart. With the rule
# the router left six spacing faults between the clk pin and its neighbours after 64 passes, and on an
# earlier route it ended the net short of the pin. Nets on a port take the default rule.
foreach net [$block getNets] {
  if {[llength [$net getBTerms]] > 0 && [$net getNonDefaultRule] ne "NULL"} {
    puts "Default rule on port net [$net getName]"
    $net setNonDefaultRule NULL
  }
}
write_db $build/cts.odb

# Timing
estimate_parasitics -placement
set timing $reports/cts_timing.txt
file delete $timing
report_corners $timing
report_macro_clocks $timing
report_level_paths $timing
foreach command {
  {report_checks -path_delay max -group_path_count 10 -fields {slew capacitance fanout} -digits 3}
  {report_checks -path_delay min -group_path_count 5 -digits 3}
  {report_check_types -max_slew -max_capacitance -max_fanout -violators}
} {
  tee -file $timing -append -quiet $command
}
