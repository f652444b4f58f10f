# Placement of the top's cells, with a timing report at the slow corner and an IR-drop estimate

source flow/top/setup.tcl
read_db $build/pdn.odb
source flow/top/rc.tcl
source flow/geometry.tcl
source flow/top/feed_points.tcl
read_sdc constraints/cbe_top_func.sdc
set_dont_use [get_lib_cells $dont_use]

# Routing layers
# TopMetal2 belongs to the chip.
set_routing_layers -signal Metal2-TopMetal1 -clock Metal2-TopMetal1

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Synthesis buffers
# ABC buffers for its own load model. Repair after placement buffers the real wires instead.
remove_buffers

# Global placement
global_placement -density 0.6 -routability_driven

# Capture guides
# A cell of a capture group that landed outside its macro's strip moves to the nearest point inside it.
foreach cluster [$block getGroups] {
  set guide [odb::dbStringProperty_find $cluster guide]
  if {$guide eq "NULL"} continue
  lassign [$guide getValue] x0 y0 x1 y1
  set moved 0
  foreach inst [$cluster getInsts] {
    set box [$inst getBBox]
    set x [expr {min(max([$box xMin], $x0), $x1 - [$box getDX])}]
    set y [expr {min(max([$box yMin], $y0), $y1 - [$box getDY])}]
    if {$x != [$box xMin] || $y != [$box yMin]} {
      $inst setLocation $x $y
      incr moved
    }
  }
  puts "[$cluster getName]: moved $moved of [llength [$cluster getInsts]] cells into the strip"
}

# Tie cells
# Synthesis leaves one tie cell of each kind for the whole design. The SRAMs' byte masks and delay pins
# and the capture registers' unused resets make about 1,700 loads on the high one, and each load gets a
# tie cell of its own beside it.
repair_tie_fanout -separation 2 sg13g2_tiehi/L_HI
repair_tie_fanout -separation 2 sg13g2_tielo/L_LO

# Ports and wires
# The SDC's case analysis makes test_mode and scan_en constants, which the resizer leaves alone, yet each
# drives about a thousand pins. We lift it while repairing, so these nets get buffered too.
unset_case_analysis [get_ports {test_mode scan_en}]
estimate_parasitics -placement
buffer_ports

# Input buffers at the partition's pins
# An input port that feeds the partition gets its buffer beside the partition pin, not at the port.
# The 26 stream inputs enter through the pin gap, and with their buffers in a heap at the gap's mouth
# the global router found no room there for the wires both in and out of them.
set partition_box [[$block findInst u_core] getBBox]
foreach iterm [[$block findInst u_core] getITerms] {
  set net [$iterm getNet]
  if {$net eq "NULL" || ![$iterm isInputSignal]} continue
  set driver [$net getFirstOutput]
  if {$driver eq "NULL"} continue
  set buffer [$driver getInst]
  set input [lindex [lmap pin [$buffer getITerms] { expr {[$pin isInputSignal] ? [$pin getNet] : [continue]} }] 0]
  if {$input eq "" || [$input get1stBTerm] eq "NULL"} continue
  lassign [lrange [$iterm getAvgXY] 1 2] x y
  set height [[$buffer getMaster] getHeight]
  if {$y >= [$partition_box yMax] - $dbu} {
    set y [expr {[$partition_box yMax] + 3 * $dbu}]
  } elseif {$y <= [$partition_box yMin] + $dbu} {
    set y [expr {[$partition_box yMin] - 3 * $dbu - $height}]
  } else {
    set x [expr {[$partition_box xMax] + 3 * $dbu}]
  }
  $buffer setLocation $x $y
}

# Buffer trees
source flow/top/trees.tcl
build_trees sg13g2_buf_4 8

# Partition crossings
source flow/top/crossings.tcl
cross_partition SIGNAL sg13g2_buf_8 crossing

repair_design
detailed_placement

# Legalisation moves repair buffers that were dropped over the macros or the partition by up to a few
# hundred microns, so a second pass repairs the wires they left behind.
estimate_parasitics -placement
repair_design
detailed_placement
set_case_analysis 0 [get_ports {test_mode scan_en}]

# Setup repair
# The isolation enable fans out from the east block to every macro strip and to the stream ports
# within one cycle, and the fanout tree that repair_design builds is too slow for it.
estimate_parasitics -placement
repair_timing -setup -repair_tns 100

# Crossings after repair
# Repair strings repeaters along a tree's long root net from the east block, and one of them in the
# south channel came to drive a north macro's A_BIST_ADDR[0] as well. The global router sent that net
# round the east end (1.3 pF, -5.4 ns on its routes). Nets that repair made are given crossings too.
cross_partition SIGNAL sg13g2_buf_8 crossing

# Detailed placement
detailed_placement
optimize_mirroring
check_placement -verbose
write_db $build/place.odb
write_def $build/place.def

# Timing
estimate_parasitics -placement
set timing $reports/place_timing.txt
file delete $timing
foreach command {
  {check_setup -verbose}
  {report_checks -scenes $slow -path_delay max -group_path_count 10 -fields {slew capacitance fanout} -digits 3}
  {report_checks -scenes $fast -path_delay min -group_path_count 5 -digits 3}
  {report_worst_slack -max -digits 3}
  {report_tns -max -digits 3}
  {report_worst_slack -min -digits 3}
  {report_check_types -scenes $slow -max_slew -max_capacitance -max_fanout -violators}
} {
  tee -file $timing -append -quiet [subst -nocommands $command]
}
tee -file $reports/place_area.txt -quiet report_design_area
tee -file $reports/place_area.txt -append -quiet report_cell_usage

# Supply connections
foreach net {VDD_AON VSS VDD_SW} {
  check_power_grid -net $net -dont_require_terminals
}

# IR-drop estimate
# We give every instance a fixed power at the typical corner and feed each net only at its chip taps.
# The top's cells share 8 mW by area. An SRAM makes one access per clk cycle, reads and writes in turn,
# so it draws the mean of its read and write energy from its Liberty clock-pin tables at 115 MHz, plus
# its leakage. The partition's own current is not known before its run, so we take 50 mW for it on
# VDD_SW, and give VSS once without it and once with it.
set top_power 8.0e-3
set partition_power 50.0e-3
set frequency 115.0e6
set supply 1.2

proc sram_power {file frequency} {
  set channel [open $file]
  regsub -all {\s+} [read $channel] " " text
  close $channel
  set clock [string range $text [string first "pin(A_CLK)" $text] end]
  regexp {when : "A_MEN & A_WEN & !A_REN"; rise_power\("scalar"\)\{ values \(([0-9.]+)\)} $clock -> write
  regexp {when : "A_MEN & !A_WEN & A_REN"; rise_power\("scalar"\)\{ values \(([0-9.]+)\)} $clock -> read
  regexp {cell_leakage_power : ([0-9.]+)} $text -> leakage
  return [expr {($read + $write) / 2 * 1e-12 * $frequency + $leakage * 1e-9}]
}

set cell_area 0.0
set cells {}
set sram_total 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getName] eq $core_master} {
    set partition [$inst getName]
  } elseif {[$master isBlock]} {
    set power [sram_power $sram_dir/lib/[$master getName]_typ_1p20V_25C.lib $frequency]
    set_pdnsim_inst_power -corner $typical -inst [$inst getName] -power $power
    set sram_total [expr {$sram_total + $power}]
  } else {
    set area [expr {[$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
    lappend cells [$inst getName] $area
    set cell_area [expr {$cell_area + $area}]
  }
}
foreach {name area} $cells {
  set_pdnsim_inst_power -corner $typical -inst $name -power [expr {$top_power * $area / $cell_area}]
}

proc drop_at_taps {net} {
  global build reports feed_points supply typical
  set sources $build/feed_$net.csv
  set voltage [expr {$net eq "VSS" ? 0.0 : $supply}]
  set channel [open $sources w]
  foreach {feed_net layer x y} $feed_points {
    if {$feed_net eq $net} { puts $channel "$x,$y,10,$voltage" }
  }
  close $channel
  set_pdnsim_net_voltage -net $net -voltage $voltage
  tee -variable result -quiet [list analyze_power_grid -net $net -corner $typical -vsrc $sources \
    -voltage_file $reports/ir_$net.csv]
  regexp {Worstcase IR drop:\s*([0-9.eE+-]+)\s*V} $result -> drop
  regexp {Total power\s*:\s*([0-9.eE+-]+)\s*W} $result -> power
  return [list $drop $power]
}

set summary [open $reports/ir_drop.txt w]
puts $summary [format "Powers: top cells %.1f mW, SRAMs %.1f mW, partition %.1f mW (assumed)" \
  [expr {$top_power * 1e3}] [expr {$sram_total * 1e3}] [expr {$partition_power * 1e3}]]
puts $summary [format "%-28s %8s %8s %8s" "net" "power_mW" "drop_mV" "drop_pct"]
set_pdnsim_inst_power -corner $typical -inst $partition -power 0.0
foreach net {VDD_AON VSS} label {"VDD_AON" "VSS, top and SRAMs"} {
  lassign [drop_at_taps $net] drop power
  puts $summary [format "%-28s %8.1f %8.2f %8.3f" $label [expr {$power * 1e3}] [expr {$drop * 1e3}] [expr {100 * $drop / $supply}]]
}
set_pdnsim_inst_power -corner $typical -inst $partition -power $partition_power
foreach net {VDD_SW VSS} label {"VDD_SW, partition assumed" "VSS, with partition"} {
  lassign [drop_at_taps $net] drop power
  puts $summary [format "%-28s %8.1f %8.2f %8.3f" $label [expr {$power * 1e3}] [expr {$drop * 1e3}] [expr {100 * $drop / $supply}]]
}
close $summary

# Layout picture
set lefs [list $platform/lef/sg13g2_tech.lef $platform/lef/sg13g2_stdcell.lef $sram_dir/lef/$codeword_master.lef \
  $sram_dir/lef/$count_master.lef $::env(CORE_VIEWS)/$core_master.lef]
exec klayout -zz -r flow/top/layout_image.py -rd def=$build/place.def \
  -rd lefs=[join [lmap lef $lefs { file normalize $lef }]] -rd image=$reports/place.png
