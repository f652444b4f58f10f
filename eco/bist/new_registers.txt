# New registers of release 1.2, by name pattern, and the register beside which each goes, whose reset and
# scan enable it takes
u_mbist.u_compare_read bist_ren_reg
u_mbist.compare_value_reg bist_data_reg
u_mbist.compare_count* u_mbist.check_captured_reg
