# Liberty of one level at the corners in $corners

set libraries $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
define_corners {*}$corners
foreach corner $corners {
    read_liberty -corner $corner $libraries/sg13g2_stdcell/lib/sg13g2_stdcell_$corner.lib
    if {$level ne "top"} continue

    # The SRAMs are characterised at -55 C for the fast corner, which we pair with the cells' -40 C view.
    set sram_corner [string map {m40C m55C} $corner]
    foreach sram {RM_IHPSG13_1P_512x64_c2_bm_bist RM_IHPSG13_1P_512x16_c2_bm_bist} {
        read_liberty -corner $corner $libraries/sg13g2_sram/lib/${sram}_$sram_corner.lib
    }
    read_liberty -corner $corner $::env(HANDOFF_CORE)/cbe_core_$corner.lib
}
