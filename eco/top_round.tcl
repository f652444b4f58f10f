# One round of the top's timing ECO on the kit's cell views and the partition's ECO views
# Each round reads the database of the round before it with parasitics extracted as sign-off extracts
# them, repairs with margin, and routes only what it changed. Make runs up to three rounds. A round that
# would change nothing writes nothing.

source flow/top/setup.tcl
set round $::env(ECO_ROUND)
read_db $::env(ECO_DB)
source flow/top/rc.tcl
source flow/top/crossings.tcl
source flow/core/keep_tree.tcl
source eco/common.tcl
set block [ord::get_db_block]

# Parasitics, then constraints
# The port budgets count from the registers' mean clock arrival, which the SDC reads off the extracted
# tree, so the parasitics come first. Repair estimates only the nets that it changes, from their
# placement, as in the partition's rounds.
foreach corner $corners {
    read_spef -corner $corner $::env(ECO_SPEF)_$corner.spef
}
est::set_parasitics_src placement
set ::clock_tree_built 1
read_sdc constraints/cbe_top_func.sdc
set_dont_use [get_lib_cells $dont_use]
set_routing_layers -signal Metal2-TopMetal1 -clock Metal2-TopMetal1

# Clock pins near the slew limit at the typical corner
# Sign-off allows 150 ps at a register's clock pin at the typical corner, and read 151.7 ps at eight
# BIST status registers on the 1.0 tree with the kit's views, where this session reads 141.8 ps. So a
# leaf with a sink over 128 ps here, about 137 ps at sign-off, gets its driver one size up.
proc slow_clock_leaves {threshold} {
    global typical
    set scene [list [sta::find_scene $typical]]
    set leaves {}
    foreach pin [get_pins -of_objects [all_registers] -filter "is_clock"] {
        set vertex [lindex [$pin vertices] 0]
        set slew [tcl::mathfunc::max [$vertex slew_scenes_string rise $scene max 0 4] \
            [$vertex slew_scenes_string fall $scene max 0 4]]
        if {$slew <= $threshold} continue
        set net [get_nets -of_objects $pin]
        dict set leaves [get_full_name $net] $net
    }
    return [dict values $leaves]
}

proc upsize_clock_leaves {threshold} {
    set sizes {sg13g2_buf_1 sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16}
    foreach net [slow_clock_leaves $threshold] {
        set driver [[lindex [get_pins -of_objects $net -filter "direction == output"] 0] instance]
        set cell [get_property $driver ref_name]
        set index [lsearch $sizes $cell]
        if {$index < 0 || $index == [llength $sizes] - 1} {
            puts "clock leaf [get_full_name $net]: driver [get_full_name $driver] is $cell, left as it is"
            continue
        }
        puts "clock leaf [get_full_name $net]: [get_full_name $driver] from $cell to [lindex $sizes $index+1]"
        replace_cell $driver [lindex $sizes $index+1]
    }
}

# Margins
# Flat timing over both levels read hold into the macros' A_DIN pins 0.033 ns under what the top reads
# through the partition's timing view, on the first ECO of both levels. So the top repairs hold to
# 0.10 ns, which leaves the flat paths over 0.05 ns.
set setup_margin 0.12
set hold_margin 0.10
set reports $::env(ECO_REPORTS)
file mkdir $reports
report_round $reports/round_${round}_before.txt "Round $round, before repair"
set clock_leaves [slow_clock_leaves 0.128]
puts "ECO round $round: [llength $clock_leaves] clock leaves near the slew limit at the typical corner"
if {$round eq "final"} exit
set needed [expr {[worst_setup $slow_corner] < $setup_margin - 0.04 || [worst_hold] < $hold_margin - 0.03
    || [electrical_misses] > 0 || [llength $clock_leaves] > 0}]
if {!$needed} {
    puts "ECO round $round: nothing to repair"
    exit
}

set before [cell_snapshot]
remove_fillers
keep_clock_nets
global_route -start_incremental
upsize_clock_leaves 0.128

# Antenna diodes off their nets
# The Liberty's fanout limit of 8 counts the antenna diodes as loads, where sign-off leaves them out,
# so they leave their nets while repair runs and join them again after.
set diodes {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne "sg13g2_antennanp"} continue
    set iterm [$inst findITerm A]
    if {[$iterm getNet] eq "NULL"} continue
    lappend diodes [list $iterm [$iterm getNet]]
    $iterm disconnect
}
repair_design -cap_margin 10 -slew_margin 10
repair_timing -setup -setup_margin $setup_margin -skip_buffer_removal -repair_tns 100
foreach diode $diodes {
    lassign $diode iterm net
    $iterm connect $net
}

# Hold in functional mode, with the test controls held as the SDC holds them
repair_timing -hold -hold_margin $hold_margin -skip_buffer_removal

legalize_changed $before
set changed [reroute_changed $before]
puts "ECO round $round: [dict size $changed] nets rerouted"
global_route -end_incremental -congestion_report_file $reports/round_${round}_congestion.rpt

set fill_cells {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
set route_options [list -output_drc $reports/round_${round}_drc.rpt -verbose 1]
filler_placement $fill_cells
global_connect
check_placement -verbose
detailed_route {*}$route_options

# Antennas
for {set pass 0} {$pass < 3 && [check_antennas]} {incr pass} {
    remove_fillers
    repair_antennas_with_crossings sg13g2_antennanp -iterations 5 -ratio_margin 30
    detailed_placement
    filler_placement $fill_cells
    global_connect
    detailed_route {*}$route_options
}
check_antennas -report_file $reports/round_${round}_antennas.txt

if {[reroute_open_ports $reports eco_round_$round] > 0 && [reroute_open_ports $reports eco_round_${round}_again] > 0} {
    error "ports still open after a second reroute"
}
global_connect
write_db $::env(ECO_OUT)
