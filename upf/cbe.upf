# Power intent of cbe_top: the switched partition u_core on VDD_SW inside the always-on top

upf_version 2.0

# Supplies
create_supply_port VDD_AON
create_supply_port VDD_SW
create_supply_port VSS

create_supply_net VDD_AON
create_supply_net VDD_SW
create_supply_net VSS

connect_supply_net VDD_AON -ports VDD_AON
connect_supply_net VDD_SW -ports VDD_SW
connect_supply_net VSS -ports VSS

# Domains
create_power_domain PD_AON -include_scope
create_power_domain PD_SW -elements {u_core}

set_domain_supply_net PD_AON -primary_power_net VDD_AON -primary_ground_net VSS
set_domain_supply_net PD_SW -primary_power_net VDD_SW -primary_ground_net VSS

# VDD_SW is switched by the SoC's load switch outside the block, so there is no switch cell here.
add_port_state VDD_AON -state {ON 1.2}
add_port_state VDD_SW -state {ON 1.2} -state {OFF off}
add_port_state VSS -state {GROUND 0}

create_pst cbe_pst -supplies {VDD_AON VDD_SW VSS}
add_pst_state RUN -pst cbe_pst -state {ON ON GROUND}
add_pst_state SWITCHED_OFF -pst cbe_pst -state {ON OFF GROUND}

# Isolation
# The clamps are instantiated in the RTL (cbe_clamp, one sg13g2_and2_1 a bit) in the parent. Each
# strategy below names the partition outputs that one clamp instance holds at 0 while isolate_n is low.
set_isolation iso_code_a -domain PD_SW \
    -elements {u_core/code_a_men u_core/code_a_wen u_core/code_a_ren} \
    -isolation_power_net VDD_AON -isolation_ground_net VSS \
    -clamp_value 0 \
    -isolation_signal u_pwr_ctrl/isolate_n -isolation_sense low \
    -location parent
map_isolation_cell iso_code_a -domain PD_SW -elements {u_clamp_code_a} -lib_cells {sg13g2_and2_1}

set_isolation iso_code_b -domain PD_SW \
    -elements {u_core/code_b_men u_core/code_b_wen u_core/code_b_ren} \
    -isolation_power_net VDD_AON -isolation_ground_net VSS \
    -clamp_value 0 \
    -isolation_signal u_pwr_ctrl/isolate_n -isolation_sense low \
    -location parent
map_isolation_cell iso_code_b -domain PD_SW -elements {u_clamp_code_b} -lib_cells {sg13g2_and2_1}

set_isolation iso_count -domain PD_SW \
    -elements {u_core/count_a_men u_core/count_a_wen u_core/count_a_ren \
               u_core/count_b_men u_core/count_b_wen u_core/count_b_ren} \
    -isolation_power_net VDD_AON -isolation_ground_net VSS \
    -clamp_value 0 \
    -isolation_signal u_pwr_ctrl/isolate_n -isolation_sense low \
    -location parent
map_isolation_cell iso_count -domain PD_SW -elements {u_clamp_count} -lib_cells {sg13g2_and2_1}

set_isolation iso_cell -domain PD_SW \
    -elements {u_core/s_axis_cell_tready} \
    -isolation_power_net VDD_AON -isolation_ground_net VSS \
    -clamp_value 0 \
    -isolation_signal u_pwr_ctrl/isolate_n -isolation_sense low \
    -location parent
map_isolation_cell iso_cell -domain PD_SW -elements {u_clamp_cell} -lib_cells {sg13g2_and2_1}

set_isolation iso_mask -domain PD_SW \
    -elements {u_core/m_axis_mask_tdata u_core/m_axis_mask_tuser \
               u_core/m_axis_mask_tlast u_core/m_axis_mask_tvalid} \
    -isolation_power_net VDD_AON -isolation_ground_net VSS \
    -clamp_value 0 \
    -isolation_signal u_pwr_ctrl/isolate_n -isolation_sense low \
    -location parent
map_isolation_cell iso_mask -domain PD_SW -elements {u_clamp_mask} -lib_cells {sg13g2_and2_1}

set_isolation iso_control -domain PD_SW \
    -elements {u_core/settings_load u_core/frame_start u_core/drained} \
    -isolation_power_net VDD_AON -isolation_ground_net VSS \
    -clamp_value 0 \
    -isolation_signal u_pwr_ctrl/isolate_n -isolation_sense low \
    -location parent
map_isolation_cell iso_control -domain PD_SW -elements {u_clamp_control} -lib_cells {sg13g2_and2_1}

# The scan clamp's enable is scan_visible, isolate_n ANDed with test_mode, so that it also closes in
# normal operation while the partition runs.
set_isolation iso_scan -domain PD_SW \
    -elements {u_core/scan_out} \
    -isolation_power_net VDD_AON -isolation_ground_net VSS \
    -clamp_value 0 \
    -isolation_signal scan_visible -isolation_sense low \
    -location parent
map_isolation_cell iso_scan -domain PD_SW -elements {u_clamp_scan} -lib_cells {sg13g2_and2_1}

# Macro address and write data are clamped too, because the macros are always on and a floating
# input draws crossover current. Zero is a safe value while the enables above are held at 0.
set_isolation iso_code_a_addr -domain PD_SW \
    -elements {u_core/code_a_addr} \
    -isolation_power_net VDD_AON -isolation_ground_net VSS \
    -clamp_value 0 \
    -isolation_signal u_pwr_ctrl/isolate_n -isolation_sense low \
    -location parent
map_isolation_cell iso_code_a_addr -domain PD_SW -elements {u_clamp_code_a_addr} -lib_cells {sg13g2_and2_1}

set_isolation iso_code_a_din -domain PD_SW \
    -elements {u_core/code_a_din} \
    -isolation_power_net VDD_AON -isolation_ground_net VSS \
    -clamp_value 0 \
    -isolation_signal u_pwr_ctrl/isolate_n -isolation_sense low \
    -location parent
map_isolation_cell iso_code_a_din -domain PD_SW -elements {u_clamp_code_a_din} -lib_cells {sg13g2_and2_1}

set_isolation iso_code_b_addr -domain PD_SW \
    -elements {u_core/code_b_addr} \
    -isolation_power_net VDD_AON -isolation_ground_net VSS \
    -clamp_value 0 \
    -isolation_signal u_pwr_ctrl/isolate_n -isolation_sense low \
    -location parent
map_isolation_cell iso_code_b_addr -domain PD_SW -elements {u_clamp_code_b_addr} -lib_cells {sg13g2_and2_1}

set_isolation iso_code_b_din -domain PD_SW \
    -elements {u_core/code_b_din} \
    -isolation_power_net VDD_AON -isolation_ground_net VSS \
    -clamp_value 0 \
    -isolation_signal u_pwr_ctrl/isolate_n -isolation_sense low \
    -location parent
map_isolation_cell iso_code_b_din -domain PD_SW -elements {u_clamp_code_b_din} -lib_cells {sg13g2_and2_1}

set_isolation iso_count_a_addr -domain PD_SW \
    -elements {u_core/count_a_addr} \
    -isolation_power_net VDD_AON -isolation_ground_net VSS \
    -clamp_value 0 \
    -isolation_signal u_pwr_ctrl/isolate_n -isolation_sense low \
    -location parent
map_isolation_cell iso_count_a_addr -domain PD_SW -elements {u_clamp_count_a_addr} -lib_cells {sg13g2_and2_1}

set_isolation iso_count_a_din -domain PD_SW \
    -elements {u_core/count_a_din} \
    -isolation_power_net VDD_AON -isolation_ground_net VSS \
    -clamp_value 0 \
    -isolation_signal u_pwr_ctrl/isolate_n -isolation_sense low \
    -location parent
map_isolation_cell iso_count_a_din -domain PD_SW -elements {u_clamp_count_a_din} -lib_cells {sg13g2_and2_1}

set_isolation iso_count_b_addr -domain PD_SW \
    -elements {u_core/count_b_addr} \
    -isolation_power_net VDD_AON -isolation_ground_net VSS \
    -clamp_value 0 \
    -isolation_signal u_pwr_ctrl/isolate_n -isolation_sense low \
    -location parent
map_isolation_cell iso_count_b_addr -domain PD_SW -elements {u_clamp_count_b_addr} -lib_cells {sg13g2_and2_1}

set_isolation iso_count_b_din -domain PD_SW \
    -elements {u_core/count_b_din} \
    -isolation_power_net VDD_AON -isolation_ground_net VSS \
    -clamp_value 0 \
    -isolation_signal u_pwr_ctrl/isolate_n -isolation_sense low \
    -location parent
map_isolation_cell iso_count_b_din -domain PD_SW -elements {u_clamp_count_b_din} -lib_cells {sg13g2_and2_1}

# No retention: the model lives in the always-on SRAMs and the partition is reset at every power-up.
