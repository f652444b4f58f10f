# Liberty of the top as a block at one corner, and its LEF from the slow session
# One corner a session: with several corners loaded, the fast view would take the slow corner's delays.

set level top
set corner $::env(HANDOFF_CORNER)
set corners [list $corner]
set views $::env(HANDOFF)/cbe_top

read_db $::env(HANDOFF_DATABASE)
source flow/handoff/liberty.tcl
read_spef $views/cbe_top_$corner.spef

# Constraints without port drivers
# write_timing_model counts an input's driving cell into every arc, so the hand-off SDC's drivers are
# left out here and the chip's own drivers come on top.
rename set_driving_cell set_driving_cell_of_sdc
proc set_driving_cell {args} {}
read_sdc $views/cbe_top_func.sdc
rename set_driving_cell {}
rename set_driving_cell_of_sdc set_driving_cell

# Timing view
write_timing_model -library_name cbe_top_$corner -cell_name cbe_top $views/cbe_top_$corner.lib

# Physical view, once
if {$::env(HANDOFF_WRITE_LEF)} {
    write_abstract_lef -bloat_occupied_layers $views/cbe_top.lef
}
