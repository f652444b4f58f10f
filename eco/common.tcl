# Procedures shared by the ECO rounds of both levels

set slow_corner slow_1p08V_125C

# The scene queries give seconds.
proc worst_setup {corner} {
    return [expr {[sta::worst_slack_scene [sta::find_scene $corner] max] * 1e9}]
}

proc worst_hold {} {
    return [sta::worst_slack -min]
}

proc electrical_misses {} {
    return [expr {[sta::max_slew_violation_count] + [sta::max_capacitance_violation_count]}]
}

# Slack, electrical misses and the worst paths, appended to a round's report
proc report_round {file title} {
    global corners
    set channel [open $file a]
    puts $channel "$title"
    foreach corner $corners {
        set scene [sta::find_scene $corner]
        puts $channel [format "%-16s setup %8.3f ns  hold %8.3f ns" $corner \
            [expr {[sta::worst_slack_scene $scene max] * 1e9}] [expr {[sta::worst_slack_scene $scene min] * 1e9}]]
    }
    puts $channel "slew misses [sta::max_slew_violation_count], capacitance misses [sta::max_capacitance_violation_count]"
    close $channel
    foreach command {
        {report_checks -path_delay max -group_path_count 5 -endpoint_path_count 1 -fields {slew capacitance fanout} -digits 3}
        {report_checks -path_delay min -group_path_count 5 -endpoint_path_count 1 -digits 3}
        {report_check_types -max_slew -max_capacitance -violators}
    } {
        tee -file $file -append -quiet $command
    }
}

proc cell_snapshot {} {
    set cells {}
    foreach inst [[ord::get_db_block] getInsts] {
        dict set cells [$inst getName] [list [$inst getLocation] [[$inst getMaster] getName]]
    }
    return $cells
}

proc unchanged {before inst} {
    set name [$inst getName]
    return [expr {[dict exists $before $name] &&
        [dict get $before $name] eq [list [$inst getLocation] [[$inst getMaster] getName]]}]
}

# Legalisation with every unchanged cell locked, so that only new and resized cells move and the
# routes of the rest stay valid
proc legalize_changed {before} {
    set locked {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[$inst getPlacementStatus] eq "PLACED" && [unchanged $before $inst]} {
            $inst setPlacementStatus LOCKED
            lappend locked $inst
        }
    }
    detailed_placement
    foreach inst $locked {
        $inst setPlacementStatus PLACED
    }
    set moved 0
    foreach inst [[ord::get_db_block] getInsts] {
        set name [$inst getName]
        if {[dict exists $before $name] && [lindex [dict get $before $name] 0] ne [$inst getLocation]} { incr moved }
    }
    puts "ECO: $moved cells of the start database moved while legalising"
}

# Every net on a new, moved or resized cell loses its wires, so that both routers take it up.
proc reroute_changed {before} {
    set changed {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[unchanged $before $inst]} continue
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net ne "NULL" && [$net getSigType] in {SIGNAL CLOCK}} { dict set changed [$net getName] $net }
        }
    }
    dict for {name net} $changed {
        if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
    }
    return $changed
}

# Antenna diodes for rerouted nets, up to three rounds
proc repair_new_antennas {report fill_cells} {
    for {set round 0} {$round < 3 && [check_antennas] > 0} {incr round} {
        remove_fillers
        repair_antennas sg13g2_antennanp -iterations 1 -ratio_margin 20
        detailed_route -output_drc [file rootname $report]_drc.rpt -droute_end_iter 64 -verbose 1
        filler_placement $fill_cells
        global_connect
    }
    set antennas [check_antennas -report_file $report]
    puts "ECO: $antennas antenna nets left"
}

# Reset branches
# The buffers are made in the database, as the top's trees are, since insert_buffer with a location
# stops in the legaliser on a routed database. The partition's reset reaches its registers through repair's buffers, and some of them are x1 cells
# that drive a whole branch. A net of that tree whose slow slew is over the threshold gets its loads
# split by location, at most four to a new buf_4 at their centre, and an x1 or x2 driver becomes a buf_4.
proc reset_tree_nets {} {
    set nets {}
    set frontier [list [[ord::get_db_block] findNet rst_n]]
    while {[llength $frontier]} {
        set next {}
        foreach net $frontier {
            lappend nets $net
            foreach iterm [$net getITerms] {
                if {![$iterm isInputSignal]} continue
                set inst [$iterm getInst]
                if {![string match sg13g2_buf_* [[$inst getMaster] getName]]} continue
                lappend next [[$inst findITerm X] getNet]
            }
        }
        set frontier $next
    }
    return $nets
}

proc slow_reset_nets {threshold} {
    set slow {}
    foreach net [reset_tree_nets] {
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} continue
        set pin [get_pins [[$driver getInst] getName]/[[$driver getMTerm] getName]]
        if {[get_property $pin slew_max] > $threshold} { lappend slow $net }
    }
    return $slow
}

proc build_reset_branches {threshold prefix} {
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set count 0
    foreach net [slow_reset_nets $threshold] {
        set loads {}
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            lassign [$iterm getAvgXY] - x y
            lappend loads [list $iterm $x $y]
        }
        set driver [[$net getFirstOutput] getInst]
        puts "reset branch [$net getName]: [[$driver getMaster] getName] driver, [llength $loads] loads"
        if {[llength $loads] > 4} {
            set loads [lsort -integer -index 1 $loads]
            set size [expr {int(ceil([llength $loads] / ceil([llength $loads] / 4.0)))}]
            for {set first 0} {$first < [llength $loads]} {incr first $size} {
                set group [lrange $loads $first [expr {$first + $size - 1}]]
                set x [expr {[tcl::mathop::+ {*}[lmap load $group { lindex $load 1 }]] / double([llength $group]) / $dbu}]
                set y [expr {[tcl::mathop::+ {*}[lmap load $group { lindex $load 2 }]] / double([llength $group]) / $dbu}]
                set buffer [odb::dbInst_create $block [[ord::get_db] findMaster sg13g2_buf_4] ${prefix}_$count]
                set output [odb::dbNet_create $block ${prefix}_net_$count]
                foreach load $group {
                    set iterm [lindex $load 0]
                    $iterm disconnect
                    $iterm connect $output
                }
                [$buffer findITerm A] connect $net
                [$buffer findITerm X] connect $output
                $buffer setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
                $buffer setPlacementStatus PLACED
                incr count
            }
        }
        if {[[$driver getMaster] getName] in {sg13g2_buf_1 sg13g2_buf_2}} {
            replace_cell [get_cells [$driver getName]] sg13g2_buf_4
        }
    }
    puts "reset branches: $count buffers"
}

# Output ports short of the hold margin
# Hold repair estimates a net that it changes at 0.28 fF/um, well over what the router then gives a
# short net at the fast corner. It reported 0.061 ns on the ports to the macro data and address pins in
# two rounds running, by loading the register's net with another branch's buffer, and the routed ports
# stayed at 0.014 ns. So each port short of the margin on the extracted parasitics gets a delay cell
# ahead of its port buffer before repair starts, made in the database as the reset branches are.
proc repair_output_hold {margin cell prefix} {
    set block [ord::get_db_block]
    set master [[ord::get_db] findMaster $cell]
    set count 0
    foreach port [get_ports -filter "direction==output" *] {
        set slack [get_property $port slack_min]
        if {![string is double -strict $slack] || $slack >= $margin} continue
        set net [[$block findBTerm [get_full_name $port]] getNet]
        set buffer [[$net getFirstOutput] getInst]
        set input [$buffer findITerm A]
        if {$input eq "NULL"} {
            puts "output hold: [get_full_name $port] at $slack ns has no port buffer, left as it is"
            continue
        }
        set delay [odb::dbInst_create $block $master ${prefix}_$count]
        set delayed [odb::dbNet_create $block ${prefix}_net_$count]
        [$delay findITerm A] connect [$input getNet]
        $input disconnect
        $input connect $delayed
        [$delay findITerm X] connect $delayed
        lassign [$buffer getLocation] x y
        $delay setLocation $x $y
        $delay setPlacementStatus PLACED
        incr count
    }
    puts "output hold: $count delay cells"
}
