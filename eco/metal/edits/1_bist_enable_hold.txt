# bist_enable's hold term from the register's output
# The NOR that holds bist_enable took the register's output from tree_bist_enable_1_out, a branch of the
# A_BIST_EN tree behind hold2311 and tree_bist_enable_1, so that a stuck branch also dropped the BIST. It now
# takes bist_enable itself, which then drives three loads. No spare is needed for that.
connect bist_enable_reg_D_sg13g2_a21oi_1_Y_B1_sg13g2_nor2_1_Y A bist_enable
