# Buffer trees by location
# A few top nets fan out along the whole strip: the BIST data to all 64 data pins of every macro, the
# BIST address and controls to every macro, the isolation enable to every clamp, and the reset of the
# capture and east-block registers. repair_design clusters their loads by its own rule and left a buffer
# on 39 pins of one macro, against the kit's fanout limit of 8. We build each such net as a tree here,
# once the loads are placed. The loads in each channel are taken in order along the strip, eight to a
# buffer at their centre, and the buffers level by level up to the driver. Repair may resize the
# buffers and add repeaters on the long upper branches, but it finds no load count to change.

proc tree_loads {net} {
  set loads {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    lassign [$iterm getAvgXY] found x y
    lappend loads [list $iterm $x $y]
  }
  return $loads
}

proc clock_or_tie_net {net} {
  foreach iterm [$net getITerms] {
    set master [[$iterm getInst] getMaster]
    if {[$iterm isOutputSignal] && [string match *tie* [$master getName]]} { return 1 }
    if {[$iterm isInputSignal] && [[$iterm getMTerm] getSigType] eq "CLOCK"} { return 1 }
    if {[$iterm isInputSignal] && [[$iterm getMTerm] getName] in {CLK GATE A_CLK A_BIST_CLK}} { return 1 }
  }
  return 0
}

# One buffer for a group of loads, at their centre or at a given anchor, inside the channels
proc tree_buffer {net group cell name} {
  global north_row_y south_row_y macro_height
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set anchor [lsearch -inline -index 0 $group {}]
  if {$anchor ne ""} {
    lassign $anchor - x y
    set group [lsearch -all -inline -not -index 0 $group {}]
  } else {
    set x [expr {round([tcl::mathop::+ {*}[lmap load $group { lindex $load 1 }]] / double([llength $group]))}]
    set y [expr {round([tcl::mathop::+ {*}[lmap load $group { lindex $load 2 }]] / double([llength $group]))}]
  }
  set master [[ord::get_db] findMaster $cell]
  set north_edge [expr {round(($north_row_y - 2.0) * $dbu) - [$master getHeight]}]
  set south_edge [expr {round(($south_row_y + $macro_height + 2.0) * $dbu)}]
  set y [expr {min(max($y, $south_edge), $north_edge)}]

  # The output net's name differs from the buffer's. With one name for both, SPEF readers took the
  # net's nodes (name:index) for pins of the buffer and left 535 tree nets partly annotated.
  set buffer [odb::dbInst_create $block $master $name]
  set output [odb::dbNet_create $block ${name}_out]
  foreach load $group {
    set iterm [lindex $load 0]
    $iterm disconnect
    $iterm connect $output
  }
  [$buffer findITerm A] connect $net
  [$buffer findITerm X] connect $output
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  return [list [$buffer findITerm A] $x $y]
}

proc build_tree {net cell fanout_limit} {
  set block [ord::get_db_block]
  set loads [tree_loads $net]
  if {[llength $loads] <= $fanout_limit} { return 0 }
  set base "tree_[string map {\\ {} . _ [ _ ] {} / _} [$net getName]]"
  set count 0

  # Leaves and branches in each channel, then the root across them
  set partition_box [[$block findInst u_core] getBBox]
  set tops {}
  foreach side {north band south} {
    set group [lmap load $loads {
      set y [lindex $load 2]
      set load_side [expr {$y >= [$partition_box yMax] ? "north" : ($y <= [$partition_box yMin] ? "south" : "band")}]
      expr {$load_side eq $side ? $load : [continue]}
    }]
    while {[llength $group] > $fanout_limit} {
      set group [lsort -integer -index 1 $group]
      set next {}
      for {set first 0} {$first < [llength $group]} {incr first $fanout_limit} {
        set chunk [lrange $group $first [expr {$first + $fanout_limit - 1}]]
        lappend next [tree_buffer $net $chunk $cell ${base}_$count]
        incr count
      }
      set group $next
    }
    lappend tops {*}$group
  }
  # The root level joins branches of both channels, so its buffers sit at the driver, not over the
  # partition between them.
  set driver [$net getFirstOutput]
  if {$driver ne "NULL"} {
    lassign [$driver getAvgXY] found driver_x driver_y
  } else {
    set box [[lindex [[$net get1stBTerm] getBPins] 0] getBBox]
    set driver_x [$box xMin]
    set driver_y [$box yMin]
  }
  while {[llength $tops] > $fanout_limit} {
    set tops [lsort -integer -index 1 $tops]
    set next {}
    for {set first 0} {$first < [llength $tops]} {incr first $fanout_limit} {
      set chunk [lrange $tops $first [expr {$first + $fanout_limit - 1}]]
      lappend next [tree_buffer $net [list {*}$chunk [list {} $driver_x $driver_y]] $cell ${base}_$count]
      incr count
    }
    set tops $next
  }
  puts "[$net getName]: [llength $loads] loads, $count tree buffers"
  return $count
}

# Every signal net over the limit, clocks and ties aside, which the tree builder and tie repair serve
proc build_trees {cell fanout_limit} {
  set block [ord::get_db_block]
  set nets {}
  foreach net [$block getNets] {
    if {[$net getSigType] ne "SIGNAL" || [clock_or_tie_net $net]} continue
    if {[llength [tree_loads $net]] > $fanout_limit} { lappend nets $net }
  }
  set total 0
  foreach net $nets {
    incr total [build_tree $net $cell $fanout_limit]
  }
  puts "Buffer trees: [llength $nets] nets, $total buffers"
}
