# Parasitics of a routed database as sign-off extracts them, one SPEF a corner
# A session of its own, since extraction drops the router's patches from the database it runs in.

source flow/top/views.tcl
read_db $::env(ECO_DB)
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set stem $::env(ECO_SPEF)

# Cut resistance from the technology LEF
# The flow's databases keep its estimate of one tenth of the LEF's via resistance. Sign-off takes the
# LEF's figures.
set tech [ord::get_db_tech]
dict for {layer ohms} [lef_cut_resistance $platform/lef/sg13g2_tech.lef] {
    [$tech findLayer $layer] setResistance $ohms
}

# The kit's rules are nominal, so the capacitance is scaled by 1.12 at the slow corner and 0.88 at the
# fast one, as sign-off scales it.
define_process_corner -ext_model_index 0 X
foreach corner {slow_1p08V_125C typ_1p20V_25C fast_1p32V_m40C} scale {1.12 1.0 0.88} {
    extract_parasitics -ext_model_file $platform/rcx_patterns.rules
    adjust_rc -cc_factor $scale -gndc_factor $scale
    write_spef ${stem}_$corner.spef
}
