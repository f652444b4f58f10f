# Chip supply taps on the top's TopMetal1, in microns: net, layer, x, y
# The chip taps every rail at x = (2i+1) W / 10 and mid-height. VSS sits on those points, rounded to the
# 10 nm grid, and VDD_AON and VDD_SW one third of a strap group to the west and east, because three nets
# cannot share one upright strap. flow/top/pdn.tcl draws the straps from this list and checks it.

source flow/geometry.tcl

set group_pitch [expr {round($die_width / 60.0 * 100) / 100.0}]
set group_third [expr {round($group_pitch / 3 * 100) / 100.0}]
set feed_y [expr {round($die_height / 2 * 100) / 100.0}]

set feed_points {}
foreach {net shift} [list VDD_AON -$group_third VSS 0 VDD_SW $group_third] {
  for {set i 0} {$i < 5} {incr i} {
    set tap [expr {round((2 * $i + 1) * $die_width / 10 * 100) / 100.0}]
    lappend feed_points $net TopMetal1 [format %.2f [expr {$tap + $shift}]] $feed_y
  }
}
