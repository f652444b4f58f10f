# Partition crossings
# The global router takes most nets between the north and south channels over the partition on
# TopMetal1, but sends a few round the east end, 5 mm instead of 0.6, where their pins lie under a tap
# strap or beside the partition's busy pin rows. Repair and the tree builder size those nets for the
# straight crossing. So each such net crosses at a planned TopMetal1 column between the straps, through
# a pair of buffers, one in each channel, and the net between them is kept from repair. Repair may still
# size the two buffers, and it stops with an error where a load of a net it buffers is kept, so the
# buffers themselves are not.

proc crossing_columns {} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set partition_box [[$block findInst u_core] getBBox]
  set strap_edges {}
  foreach net [$block getNets] {
    if {[$net getSigType] ni {POWER GROUND}} continue
    foreach swire [$net getSWires] {
      foreach box [$swire getWires] {
        if {[$box isVia] || [[$box getTechLayer] getName] ne "TopMetal1"} continue
        if {[$box yMin] > [$partition_box yMin] || [$box yMax] < [$partition_box yMax]} continue
        lappend strap_edges [list [$box xMin] [$box xMax]]
      }
    }
  }

  # Free columns: 2 um of clearance each side of a strap, one crossing every 6.84 um (three tracks).
  set clearance [expr {2 * $dbu}]
  set step [expr {round(6.84 * $dbu)}]
  set columns {}
  set free_from [$partition_box xMin]
  foreach edge [lsort -integer -index 0 $strap_edges] {
    lassign $edge x0 x1
    for {set x [expr {$free_from + $clearance + $step / 2}]} {$x < $x0 - $clearance - $step / 2} {incr x $step} {
      lappend columns $x
    }
    set free_from [expr {max($free_from, $x1)}]
  }
  for {set x [expr {$free_from + $clearance + $step / 2}]} {$x < [$partition_box xMax] - $step} {incr x $step} {
    lappend columns $x
  }

  # Columns that earlier crossings hold
  foreach inst [$block getInsts] {
    if {![string match *crossing_near_* [$inst getName]]} continue
    set middle [expr {[lindex [$inst getLocation] 0] + [[$inst getMaster] getWidth] / 2}]
    set columns [lmap x $columns { expr {abs($x - $middle) < $step ? [continue] : $x} }]
  }
  return $columns
}

proc channel_side {y} {
  set partition_box [[[ord::get_db_block] findInst u_core] getBBox]
  if {$y >= [$partition_box yMax]} { return north }
  if {$y <= [$partition_box yMin]} { return south }
  return band
}

# Gives each net of the given kind that runs from one channel to loads in the other a buffer pair at
# the free column nearest its far loads. Cells in the east block, beside the partition, need no crossing.
proc cross_partition {kind cell prefix} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set partition_box [[$block findInst u_core] getBBox]
  set columns [crossing_columns]
  set channel_offset [expr {12 * $dbu}]
  set crossings 0
  set row_height 3.78

  foreach net [$block getNets] {
    if {[$net getSigType] ne $kind || [$net isDoNotTouch]} continue
    set driver [$net getFirstOutput]
    set port [$net get1stBTerm]
    if {$kind eq "SIGNAL" && $port ne "NULL"} continue
    if {$driver ne "NULL"} {
      lassign [lrange [$driver getAvgXY] 1 2] driver_x driver_y
    } elseif {$port ne "NULL" && [$port getIoType] eq "INPUT"} {
      set driver_x [[$port getBBox] xMin]
      set driver_y [[$port getBBox] yMin]
    } else {
      continue
    }
    set near [channel_side $driver_y]
    if {$near eq "band" || $driver_x > [$partition_box xMax]} continue

    set far_pins {}
    set far_x {}
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      lassign [lrange [$iterm getAvgXY] 1 2] x y
      set side [channel_side $y]
      if {$side eq "band" || $side eq $near || $x > [$partition_box xMax]} continue
      lappend far_pins [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
      lappend far_x $x
    }
    if {$far_pins eq {}} continue

    # Column nearest the far pins' middle, each column used once
    set target [lindex [lsort -integer $far_x] [expr {[llength $far_x] / 2}]]
    set best ""
    foreach x $columns {
      if {$best eq "" || abs($x - $target) < abs($best - $target)} { set best $x }
    }
    set columns [lsearch -all -inline -not -exact $columns $best]
    set x_um [expr {$best / double($dbu)}]
    set north_y [expr {([$partition_box yMax] + $channel_offset) / double($dbu)}]
    set south_y [expr {([$partition_box yMin] - $channel_offset) / double($dbu) - $row_height}]
    if {$near eq "north"} {
      lassign [list $north_y $south_y] near_y far_y
    } else {
      lassign [list $south_y $north_y] near_y far_y
    }

    # insert_buffer makes its names unique with a number of its own, so the new cells are found from
    # the nets they drive.
    insert_buffer -buffer_cell $cell -load_pins $far_pins -location [list $x_um $far_y] \
      -buffer_name ${prefix}_far_$crossings -net_name ${prefix}_far_$crossings
    set far_net [[lindex $far_pins 0] net]
    set far [[lindex [get_pins -of_objects $far_net -filter "direction == output"] 0] instance]
    insert_buffer -buffer_cell $cell -load_pins [get_pins [get_full_name $far]/A] -location [list $x_um $near_y] \
      -buffer_name ${prefix}_near_$crossings -net_name ${prefix}_$crossings
    set crossing_net [[get_pins [get_full_name $far]/A] net]
    set near_buffer [[lindex [get_pins -of_objects $crossing_net -filter "direction == output"] 0] instance]
    if {![string match ${prefix}_near_* [get_full_name $near_buffer]]} {
      error "crossing $crossings: [get_full_name $far] is not driven by a new near buffer"
    }
    set_dont_touch [get_nets [get_full_name $crossing_net]]
    incr crossings
  }
  puts "Partition crossings: $crossings [string tolower $kind] nets cross through a buffer pair"
}

# Antenna repair on kept nets
# The crossing nets are kept from repair, and odb refuses a diode on a kept net (ODB-0373), which
# FastRoute's antenna pass met on one crossing. Their keep is lifted while diodes go in.
proc repair_antennas_with_crossings {args} {
  set kept {}
  foreach net [[ord::get_db_block] getNets] {
    if {[$net isDoNotTouch]} {
      $net setDoNotTouch 0
      lappend kept $net
    }
  }
  set result [repair_antennas {*}$args]
  foreach net $kept {
    $net setDoNotTouch 1
  }
  return $result
}
