# Partition parasitics at each corner, for the hand-off

source flow/top/views.tcl
read_db $::env(HANDOFF_DATABASE)
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set output $::env(HANDOFF_OUTPUT)
file mkdir $output

# Cut resistance from the technology LEF
# The partition's database keeps the flow's estimate of one tenth of the LEF's via resistance, and its
# own final SPEF was extracted with it. The hand-off takes the LEF's figures, as sign-off does.
set tech [ord::get_db_tech]
dict for {layer ohms} [lef_cut_resistance $platform/lef/sg13g2_tech.lef] {
    puts "$layer cut resistance [[$tech findLayer $layer] getResistance] -> $ohms"
    [$tech findLayer $layer] setResistance $ohms
}

# One extraction a corner
# The kit's rules are nominal, so the capacitance is scaled by 1.12 at the slow corner and 0.88 at the
# fast one, as for the top.
define_process_corner -ext_model_index 0 X
foreach corner {slow_1p08V_125C typ_1p20V_25C fast_1p32V_m40C} scale {1.12 1.0 0.88} {
    extract_parasitics -ext_model_file $platform/rcx_patterns.rules
    adjust_rc -cc_factor $scale -gndc_factor $scale
    write_spef $output/cbe_core_$corner.spef
}
