# A few spare modules by the spare contract on a copy of a routed database, for developing and testing
# eco/spare/spares.tcl before the insertion's databases exist. Each module is a nand2, an inv, an xor2 and a
# flop, whose ten inputs take two tie cells, eight inputs on the first.
# Run as: env SPARES_TEST_START=FILE SPARES_TEST_OUT=FILE [SPARES_TEST_DEF=FILE] SPARES_TEST_SUPPLY=NET
#     SPARES_TEST_CENTRES="X Y ..." (um) openroad -no_init -threads 2 -exit eco/spare/tests/add_spares.tcl

read_db $::env(SPARES_TEST_START)
set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]
set supply [$block findNet $::env(SPARES_TEST_SUPPLY)]
set ground [$block findNet VSS]
if {$supply eq "NULL" || $ground eq "NULL"} { error "no net $::env(SPARES_TEST_SUPPLY) or VSS" }

set module_cells {nand2 sg13g2_nand2_1 inv sg13g2_inv_1 xor2 sg13g2_xor2_1 sdfrbpq sg13g2_sdfrbpq_1}
set index 0
foreach {x y} $::env(SPARES_TEST_CENTRES) {
    set module [format %02d $index]
    set x [expr {round($x * $dbu)}]
    set y [expr {round($y * $dbu)}]

    # The row under the centre, and the site grid along it
    set row ""
    foreach candidate [$block getRows] {
        set box [$candidate getBBox]
        if {$y >= [$box yMin] && $y < [$box yMax] && $x >= [$box xMin] && $x < [$box xMax]} {
            set row $candidate
            break
        }
    }
    if {$row eq ""} { error "no row under module $module" }
    lassign [$row getOrigin] row_x row_y
    set site_width [[$row getSite] getWidth]
    set cursor [expr {$row_x + (($x - $row_x) / $site_width) * $site_width}]

    # Cells
    # The check does not look at overlaps, so the cells go side by side without legalising, over whatever
    # cells of the design are there.
    set cells {}
    foreach {role master} $module_cells {
        lappend cells [odb::dbInst_create $block [$db findMaster $master] spare_${module}_${role}_0]
    }
    set inputs {}
    foreach inst $cells {
        foreach iterm [$inst getITerms] {
            if {[$iterm isInputSignal]} { lappend inputs $iterm }
        }
    }
    for {set k 0} {$k * 8 < [llength $inputs]} {incr k} {
        set tie [odb::dbInst_create $block [$db findMaster sg13g2_tielo] spare_${module}_tie_$k]
        set net [odb::dbNet_create $block spare_${module}_tie_net_$k]
        [$tie findITerm L_LO] connect $net
        foreach iterm [lrange $inputs [expr {$k * 8}] [expr {$k * 8 + 7}]] {
            $iterm connect $net
        }
        $net setDoNotTouch 1
        lappend cells $tie
    }
    foreach inst $cells {
        [$inst findITerm VDD] connect $supply
        [$inst findITerm VSS] connect $ground
        $inst setOrient [$row getOrient]
        $inst setLocation $cursor $row_y
        $inst setPlacementStatus PLACED
        $inst setDoNotTouch 1
        incr cursor [[$inst getMaster] getWidth]
    }
    puts [format "module %s: %d cells at %.2f %.2f um" $module [llength $cells] [expr {double($x) / $dbu}] [expr {double($row_y) / $dbu}]]
    incr index
}

write_db $::env(SPARES_TEST_OUT)
if {[info exists ::env(SPARES_TEST_DEF)] && $::env(SPARES_TEST_DEF) ne ""} {
    write_def $::env(SPARES_TEST_DEF)
}
