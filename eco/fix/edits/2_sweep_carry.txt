# Sweep decision at a frame count of 255
# The RTL now keeps the carry of counter + 1, so at a count of 255 any nonzero period makes the next frame a
# sweep frame. The 1.3 logic wrapped first and read no sweep there, so the partition's sweep_next becomes a
# mux that gives (period != 0) at a count of 255 and the old decision otherwise.
# The count of 255 is the NOR of two base nets, the NAND of the count's bits 6 to 0 and the XNOR of that
# with bit 7. The base has the NOR of the period's bits but bit 4, and bit 4 comes from an AOI of the old
# comparator that equals bit 4's register, inverted by its default of 1, at a count of 255 with the other
# bits 0. The register's own net is left alone, since its first-pass route broke a Metal4 spacing rule.
net eco_sweep_period_nonzero
connect spare_08_nand2_0 A sweep_next_sg13g2_buf_1_X_A_sg13g2_a221oi_1_Y_B1
connect spare_08_nand2_0 B sweep_next_sg13g2_buf_1_X_A_sg13g2_a221oi_1_Y_A2_sg13g2_o21ai_1_Y_A1
connect spare_08_nand2_0 Y eco_sweep_period_nonzero
net eco_sweep_count_full
connect spare_08_nor2_0 A frame_count[7]_reg_D_sg13g2_o21ai_1_Y_A2_sg13g2_nand2_1_Y_B
connect spare_08_nor2_0 B frame_count[7]_reg_D_sg13g2_o21ai_1_Y_A2_sg13g2_nand2_1_Y_B_sg13g2_xnor2_1_Y_B
connect spare_08_nor2_0 Y eco_sweep_count_full
# The mux's tie net reaches A1 and S through A0, so A0 leaves it last.
net eco_sweep_next
connect spare_08_mux2_0 A1 eco_sweep_period_nonzero
connect spare_08_mux2_0 S eco_sweep_count_full
connect spare_08_mux2_0 A0 sweep_next_sg13g2_buf_1_X_A
connect spare_08_mux2_0 X eco_sweep_next

# The buffer to the partition also feeds seven of the frame counter's next-state gates. Those and the
# eighth, on the other buffer, give 0 at a count of 255 with either decision.
connect tree_sweep_next_sg13g2_buf_1_X_A_0 A eco_sweep_next
