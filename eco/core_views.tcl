# Partition views for the top at one corner, from the ECO database with sign-off's extraction and the
# kit's cell views
# One corner a session: with several corners loaded, the fast view would take the slow corner's
# clock-to-output and hide hold misses at the top.

set corner $::env(ECO_CORNER)
set build $::env(ECO_BUILD)
read_db $build/final.odb
define_corners $corner
read_liberty $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/lib/sg13g2_stdcell_$corner.lib

# Parasitics before constraints, since the port budgets count from the extracted tree's mean arrival
read_spef $build/final_$corner.spef

# Constraints without port drivers
# write_timing_model counts an input's driving cell into every arc, so the SDC's drivers are left out
# here and the top adds its own.
set ::clock_tree_built 1
rename set_driving_cell set_driving_cell_of_sdc
proc set_driving_cell {args} {}
read_sdc constraints/cbe_core_func.sdc
rename set_driving_cell {}
rename set_driving_cell_of_sdc set_driving_cell
set_propagated_clock [all_clocks]

write_timing_model -library_name cbe_core_$corner -cell_name cbe_core $build/cbe_core_$corner.lib

# Physical view, once
if {$::env(ECO_WRITE_LEF)} {
    write_abstract_lef -bloat_occupied_layers $build/cbe_core.lef
}
