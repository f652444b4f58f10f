# Clock tree kept still in the last rounds
# After the tree, the rounds that repair and reroute must not move a clock net's pins. The router once
# rerouted the clk port net after its root buffers moved and ended it short of the port with no marker,
# which only LVS found. Port nets keep no non-default rule, clock nets are kept from repair, and the tree's
# cells are locked while cells are legalised.
proc keep_clock_nets {} {
    set block [ord::get_db_block]
    foreach net [$block getNets] {
        if {[$net getSigType] ne "CLOCK"} continue
        if {[llength [$net getBTerms]] > 0 && [$net getNonDefaultRule] ne "NULL"} {
            $net setNonDefaultRule NULL
        }
        $net setDoNotTouch 1
    }
}

proc lock_tree_cells {} {
    set locked {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[$inst getPlacementStatus] ne "PLACED"} continue
        foreach iterm [$inst getITerms] {
            if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] eq "CLOCK"} {
                $inst setPlacementStatus LOCKED
                lappend locked $inst
                break
            }
        }
    }
    return $locked
}

proc unlock_cells {cells} {
    foreach inst $cells {
        $inst setPlacementStatus PLACED
    }
}

# Ports left open by a reroute
# If the router still ends a port net short of its pin, that net loses its wire and is routed again.
# scripts/check_pins.py reads a DEF of the database and names the open ports.
proc reroute_open_ports {reports tag} {
    set def $reports/pins_$tag.def
    write_def $def
    set result [catch {exec python3 scripts/check_pins.py $def} report]
    file delete $def
    puts "pins: $report"
    if {!$result} { return 0 }
    set nets {}
    foreach {- net} [regexp -all -inline {\((\S+) on Metal\d} $report] {
        lappend nets [[ord::get_db_block] findNet $net]
    }
    if {$nets eq {}} { error "open ports, but no net read from: $report" }
    global_route -start_incremental
    foreach net $nets {
        if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
        $net setDoNotTouch 0
    }
    global_route -end_incremental
    detailed_route -output_drc $reports/pins_${tag}_drc.rpt -droute_end_iter 64 -verbose 1
    return [llength $nets]
}
