# BIST acknowledge set by rst_n
# The RTL's acknowledge now leaves rst_n high. The register's reset clears it, so it keeps the inverted value
# between two spare inverters, as synthesis maps a register that resets to 1. The first inverter follows the
# two hold buffers on the register's input. The output net still drives the next scan flop, and the two
# functional loads move to the restored value.
net eco_bist_acknowledge_next_inverted
connect spare_08_inv_0 A net2218
connect spare_08_inv_0 Y eco_bist_acknowledge_next_inverted
connect u_ring.bist_acknowledge_reg D eco_bist_acknowledge_next_inverted
net eco_bist_acknowledge
connect spare_08_inv_1 A u_ring.bist_acknowledge
connect spare_08_inv_1 Y eco_bist_acknowledge
connect u_pwr_ctrl.bist_pending_reg_D_sg13g2_inv_1_Y_A_sg13g2_a22oi_1_Y_B2_sg13g2_nor2b_1_Y A eco_bist_acknowledge
connect u_ring.u_bist_acknowledge_sync.stage_reg D eco_bist_acknowledge
