# Floorplan of cbe_top: macro rows, partition, channels and pins

source flow/top/setup.tcl
source flow/geometry.tcl

read_lef $platform/lef/sg13g2_tech.lef
read_lef $platform/lef/sg13g2_stdcell.lef
read_lef $sram_dir/lef/$codeword_master.lef
read_lef $sram_dir/lef/$count_master.lef
# The partition's abstract as the top flow clips it (flow/top/core_abstract.py)
read_lef $build/$core_master.lef
read_verilog $build/synth.v
link_design cbe_top
source flow/top/rc.tcl

# Die and core
# OpenROAD snaps the core to the site and row grid counted from the die origin, so the core edges move
# inwards by up to one site and one row, and every row then lines up with the partition's edges.
initialize_floorplan -site CoreSite \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $core_margin $core_margin [expr {$die_width - $core_margin}] [expr {$die_height - $core_margin}]]

# Tracks
foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
  make_tracks $layer -x_offset 0 -x_pitch 0.48 -y_offset 0 -y_pitch 0.42
}
make_tracks TopMetal1 -x_offset 1.64 -x_pitch 2.28 -y_offset 1.64 -y_pitch 2.28

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

proc instances_of {master pattern} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq $master && [string match $pattern [$inst getName]]} {
      lappend found [list [$inst getName] $inst]
    }
  }
  return [lmap pair [lsort -dictionary -index 0 $found] { lindex $pair 1 }]
}

proc place_fixed {inst x y orient} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  $inst setOrient $orient
  $inst setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
  $inst setPlacementStatus FIRM
}

# Macro rows
# Each row runs west to east with the count macro after the first half of its codeword macros, and the
# pin gap for the streams on the count macro's east side. North macros keep R0, whose pin edge is the
# bottom one, and south macros are mirrored (MX), so both pin edges face the partition.
set rows {}
foreach group {a b} {
  set codewords [instances_of $codeword_master "*code_$group*"]
  set half [expr {[llength $codewords] / 2}]
  dict set rows $group [linsert $codewords $half [instances_of $count_master "*count_$group*"]]
}

foreach group {a b} y [list $north_row_y $south_row_y] orient {R0 MX} {
  set x [expr {$core_margin + $macro_side_gap}]
  foreach inst [dict get $rows $group] {
    place_fixed $inst $x $y $orient
    set width [expr {[[$inst getMaster] getWidth] / double($dbu)}]
    set gap [expr {[[$inst getMaster] getName] eq $count_master ? $pin_gap : $macro_gap}]
    set x [expr {$x + $width + $gap}]
  }
}

# Partition
set partition [lindex [instances_of $core_master *] 0]
place_fixed $partition $partition_x $partition_y R0

# Rows and keep-outs
# A 2 um keep-out around every macro and around the partition leaves no cell against their edges. The
# south macros end 0.18 um below a row boundary, so there the keep-out costs the first channel row.
set keep_out 2.0
cut_rows -halo_width_x $keep_out -halo_width_y $keep_out -row_min_width 10

# The macro rows hold no cells, neither in the gaps between macros nor beyond the last one. Their rows
# would sit under the Metal5 straps that join the macros, which leave the rails no room for vias.
foreach row [$block getRows] {
  set box [$row getBBox]
  foreach row_y [list $south_row_y $north_row_y] {
    set bottom [expr {round(($row_y - $keep_out) * $dbu)}]
    set top [expr {round(($row_y + $macro_height + $keep_out) * $dbu)}]
    if {[$box yMin] < $top && [$box yMax] > $bottom} {
      odb::dbRow_destroy $row
      break
    }
  }
}

# The global placer does not look at rows, so it also gets a blockage over each macro row.
set core [$block getCoreArea]
foreach row_y [list $south_row_y $north_row_y] {
  set y0 [expr {max($row_y - $keep_out, [$core yMin] / double($dbu))}]
  set y1 [expr {min($row_y + $macro_height + $keep_out, [$core yMax] / double($dbu))}]
  create_blockage -region [list [expr {[$core xMin] / double($dbu)}] $y0 [expr {[$core xMax] / double($dbu)}] $y1]
}

# East corridor
# North-south nets at the east end of the band can only pass between the partition and the east block.
# Filled with cells, that gap left global routing 2 units of overflow on Metal4, so the placers get a
# blockage over it.
create_blockage -region [list [expr {$partition_x + $partition_width}] $partition_y $east_block_x \
  [expr {$partition_y + $partition_height}]]

# Capture guides
# Each macro's capture registers, their clock gate and its enable register, and the clamps on the macro's
# enables, address and data belong in the half of the channel along that macro's pin edge, so the
# 1.2 ns left after the SRAM's access time is spent on the macro pin and not on a wire along the row.
# The other half, next to the partition, is left to the BIST comparators and repair buffers. We record
# each macro's cells as a group with its strip as a guide, and placement pulls strays into the strip
# before legalising. Fenced regions would do the same, but the global placer diverges on regions beside
# the macro-row blockages.
proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { return [$iterm getInst] }
  }
  return ""
}

foreach group {a b} {
  foreach macro [dict get $rows $group] {
    set members {}
    foreach iterm [$macro getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} continue
      set pin [[$iterm getMTerm] getName]
      if {[string match A_DOUT* $pin]} {
        foreach load [$net getITerms] {
          if {[$load getInst] eq $macro} continue
          set register [$load getInst]
          lappend members $register
          set gate [driver_of [[$register findITerm CLK] getNet]]
          if {$gate ne ""} {
            lappend members $gate
            set enable [driver_of [[$gate findITerm GATE] getNet]]
            if {$enable ne ""} { lappend members $enable }
          }
        }
      } elseif {$pin in {A_MEN A_WEN A_REN} || [string match {A_ADDR*} $pin] || [string match {A_DIN*} $pin]} {
        set clamp [driver_of $net]
        if {$clamp ne "" && ![[$clamp getMaster] isBlock]} { lappend members $clamp }
      }
    }

    set box [$macro getBBox]
    if {$group eq "a"} {
      set y1 [expr {$north_row_y - $keep_out}]
      set y0 [expr {$y1 - $channel_height / 2}]
    } else {
      set y0 [expr {$south_row_y + $macro_height + $keep_out}]
      set y1 [expr {$y0 + $channel_height / 2}]
    }
    set name "capture_[string map {\\ {} . _ [ _ ] {}} [$macro getName]]"
    set cluster [odb::dbGroup_create $block $name]
    odb::dbStringProperty_create $cluster guide \
      "[$box xMin] [expr {round($y0 * $dbu)}] [$box xMax] [expr {round($y1 * $dbu)}]"
    foreach inst [lsort -unique $members] {
      $cluster addInst $inst
    }
    puts "$name: [llength [lsort -unique $members]] cells"
  }
}

# Pins
# The cell stream and clk enter on the north edge in the pin gap beside count macro A, the mask stream
# leaves on the south edge beside count macro B, and the slow ports use the east edge of the band.
set count_a [instances_of $count_master "*count_a*"]
set gap_west [expr {[[$count_a getBBox] xMax] / double($dbu)}]
set gap_east [expr {$gap_west + $pin_gap}]
set band "$partition_y-[expr {$partition_y + $partition_height}]"
set_io_pin_constraint -region top:$gap_west-$gap_east -pin_names [get_ports {clk rst_n s_axis_cell_*}]
set_io_pin_constraint -region bottom:$gap_west-$gap_east -pin_names [get_ports {m_axis_mask_*}]
set_io_pin_constraint -region right:$band \
  -pin_names [get_ports {ring_* pd_req pd_ack test_mode scan_en scan_in* scan_out*}]
place_pins -hor_layers Metal3 -ver_layers {Metal2 Metal4} -min_distance 0.48 -corner_avoidance 0

write_db $build/floorplan.odb
