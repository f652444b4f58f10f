# Supply feed points of the partition, in its own coordinates
# The chip taps each rail at x = (2i+1) W / 10 of the top's die for i = 0 to 4. The partition takes the
# same five taps in its own coordinates, on its Metal5 pair at mid-height, VDD_SW just below the middle
# and VSS just above, so that each tap's drop at both levels adds along one path.

source flow/geometry.tcl

set feed_strap_width 8.0
set feed_strap_spacing 2.0
set feed_vdd_y [expr {$partition_height / 2 - ($feed_strap_width + $feed_strap_spacing) / 2}]
set feed_vss_y [expr {$partition_height / 2 + ($feed_strap_width + $feed_strap_spacing) / 2}]

# Net, layer, x and y in um
set feed_points {}
for {set i 0} {$i < 5} {incr i} {
    set x [expr {round(((2 * $i + 1) * $die_width / 10 - $partition_x) * 100) / 100.0}]
    lappend feed_points [list VDD_SW Metal5 $x $feed_vdd_y] [list VSS Metal5 $x $feed_vss_y]
}
