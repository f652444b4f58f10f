# Power grid of cbe_top and its IR-drop estimate

source flow/top/setup.tcl
read_db $build/scan.odb
source flow/top/rc.tcl
source flow/geometry.tcl
source flow/top/feed_points.tcl

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_x [expr {[$core xMin] / double($dbu)}]
set core_y [expr {[$core yMin] / double($dbu)}]

proc instances_of {master} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq $master} { lappend found [list [$inst getName] $inst] }
  }
  return [lmap pair [lsort -index 0 $found] { lindex $pair 1 }]
}

# Supply nets
set partition [lindex [instances_of $core_master] 0]
set partition_name [$partition getName]
foreach iterm [$partition getITerms] {
  if {[$iterm getSigType] eq "POWER"} { set partition_supply [[$iterm getMTerm] getName] }
}
add_global_connection -net VDD_AON -pin_pattern {^VDD$} -power
add_global_connection -net VDD_AON -pin_pattern {^VDD!$}
add_global_connection -net VDD_AON -pin_pattern {^VDDARRAY!$}
add_global_connection -net VSS -pin_pattern {^VSS!?$} -ground
add_global_connection -net VDD_SW -inst_pattern "^$partition_name\$" -pin_pattern "^$partition_supply$" -power
global_connect
set_voltage_domain -name CORE -power VDD_AON -ground VSS -secondary_power VDD_SW

# Top rows
define_pdn_grid -name top -voltage_domains CORE
add_pdn_stripe -grid top -layer Metal1 -width 0.44 -followpins

# Metal5 along the macro rows
# The straps run the whole row, across the gaps between macros, because the chip feeds only five points
# and the count macros and the row ends have no feed of their own.
set band_pitch 20.0
set band_width 5.0
set band_straps [expr {int(($macro_height - 2 * $band_width) / $band_pitch)}]
foreach row_y [list $south_row_y $north_row_y] {
  set offset [expr {$row_y + $band_width - $core_y}]
  add_pdn_stripe -grid top -layer Metal5 -width $band_width -spacing [expr {$band_pitch / 2 - $band_width}] \
    -pitch $band_pitch -offset $offset -number_of_straps $band_straps -nets {VDD_AON VSS}
}

# TopMetal1 straps
# Each net has a regular strap every group pitch (60 groups across the die) for the channel rows and
# the partition's pins, and a wide strap under each chip tap that carries the tap's current to the
# macro rows. VSS and VDD_SW also spread over the partition's own Metal5, but VDD_AON has no metal
# there, so its tap straps take most of the room. The group pitch is rounded to the 10 nm grid, and
# pdngen measures an upright strap's offset from the core edge to its centre line.
set group_pitch [expr {round($die_width / 60.0 * 100) / 100.0}]
set strap_width 6.0
set feed_width {VDD_AON 26.0 VSS 14.0 VDD_SW 14.0}
foreach {net layer x y} $feed_points {
  add_pdn_stripe -grid top -layer TopMetal1 -width [dict get $feed_width $net] -pitch [expr {round($die_width / 5 * 100) / 100.0}] \
    -offset [expr {$x - $core_x}] -number_of_straps 1 -nets $net
  dict set regular $net [expr {fmod($x - $core_x, $group_pitch)}]
  dict set tap_x $net $x
}

# The east block sits farthest from the taps, so the strap group over its middle gets the wide VDD_AON
# and VSS straps of a tap as well.
set east_middle [expr {($east_block_x + $die_width - $core_margin) / 2}]
set vss_x [dict get $regular VSS]
set column [expr {$core_x + $vss_x + round(($east_middle - $core_x - $vss_x) / $group_pitch) * $group_pitch}]
set aon_shift [expr {[dict get $tap_x VDD_AON] - [dict get $tap_x VSS]}]
foreach net {VDD_AON VSS} x [list [expr {$column + $aon_shift}] $column] {
  add_pdn_stripe -grid top -layer TopMetal1 -width [dict get $feed_width $net] -pitch [expr {round($die_width / 5 * 100) / 100.0}] \
    -offset [expr {$x - $core_x}] -number_of_straps 1 -nets $net
}

dict for {net offset} $regular {
  add_pdn_stripe -grid top -layer TopMetal1 -width $strap_width -pitch $group_pitch -offset $offset -nets $net
}
add_pdn_connect -grid top -layers {Metal1 TopMetal1}
add_pdn_connect -grid top -layers {Metal5 TopMetal1}

# SRAMs
# Each SRAM's grid joins its Metal4 supply pins to the Metal5 straps and those to TopMetal1.
define_pdn_grid -name sram -macro -cells [list $codeword_master $count_master] -grid_over_boundary
add_pdn_connect -grid sram -layers {Metal4 Metal5}
add_pdn_connect -grid sram -layers {Metal5 TopMetal1}

# Partition
# The partition brings its own Metal5 grid. The top only drops vias onto it from the TopMetal1 straps.
define_pdn_grid -name partition -macro -instances $partition_name -grid_over_boundary
add_pdn_connect -grid partition -layers {Metal5 TopMetal1}

pdngen

# Cells are not on their rows yet, so only the straps and macro pins are checked here.
foreach net {VDD_AON VSS VDD_SW} {
  check_power_grid -net $net -floorplanning -dont_require_terminals
}

# Feed points on metal
# Each point must lie at least 1 um inside a TopMetal1 strap of its own net.
foreach {net layer x y} $feed_points {
  set found 0
  foreach swire [[$block findNet $net] getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia] || [[$box getTechLayer] getName] ne $layer} continue
      set margin [expr {$dbu * 1.0}]
      if {[$box xMin] + $margin <= $x * $dbu && $x * $dbu <= [$box xMax] - $margin
          && [$box yMin] <= $y * $dbu && $y * $dbu <= [$box yMax]} {
        set found 1
      }
    }
  }
  if {!$found} { error "no $layer on $net at ($x, $y)" }
}
set taps {}
for {set i 0} {$i < 5} {incr i} {
  lappend taps [expr {(2 * $i + 1) * $die_width / 10}]
}
foreach {net layer x y} $feed_points {
  set nearest [lindex [lsort -real [lmap tap $taps { expr {abs($x - $tap)} }]] 0]
  if {$nearest > $group_pitch / 3 + 0.01 || abs($y - $die_height / 2) > 0.01} {
    error "feed point $net ($x, $y) is off the chip's tap"
  }
}

write_db $build/pdn.odb

