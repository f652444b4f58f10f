# cbe_core, functional mode

# Clock
set period 8.695
create_clock -name clk -period $period [get_ports clk]
# 3% of the period is 0.26085 ns, rounded up to the picosecond
set_clock_uncertainty -setup 0.261 [get_clocks clk]
set_clock_uncertainty -hold 0.05 [get_clocks clk]

# On-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# Test controls
# The SoC holds test_mode and scan_en low in operation. test_mode only opens the clock gates' test
# enables and scan_en only selects the scan inputs, so both are constant here.
set_case_analysis 0 [get_ports test_mode]
set_case_analysis 0 [get_ports scan_en]

# Drivers and loads
set_driving_cell -lib_cell sg13g2_buf_2 -pin X [all_inputs]
set_load 0.010 [all_outputs]

# Port budgets, counted from the mean clock arrival at the registers
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]

# Codeword and count macros
# Read data comes from the top's capture registers at the macro pin edge, one channel away.
set read_data [get_ports {code_a_dout[*] code_b_dout[*] count_a_dout[*] count_b_dout[*]}]
set_input_delay {*}$outside -max 1.0 $read_data
set_input_delay {*}$outside -min 0.1 $read_data

# Address and write data pass an isolation clamp before the SRAM, whose setup is up to 0.5 ns at the
# slow corner. The SRAM also holds them up to 0.34 ns past its clock at the fast corner, so the partition
# keeps them 0.3 ns past the edge, as the specification's budget asks, and the top's channel needs no
# hold buffers on them.
set macro_data [get_ports {code_a_addr[*] code_b_addr[*] code_a_din[*] code_b_din[*]
    count_a_addr[*] count_b_addr[*] count_a_din[*] count_b_din[*]}]
set_output_delay {*}$outside -max 1.5 $macro_data
set_output_delay {*}$outside -min -0.3 $macro_data

# Enables pass an isolation clamp before the SRAM, whose enable setup is up to 0.5 ns.
set macro_enables [get_ports {code_a_men[*] code_a_wen[*] code_a_ren[*] code_b_men[*] code_b_wen[*] code_b_ren[*]
    count_a_men count_a_wen count_a_ren count_b_men count_b_wen count_b_ren}]
set_output_delay {*}$outside -max 1.5 $macro_enables
set_output_delay {*}$outside -min -0.2 $macro_enables

# Cell stream
# The top's 3.9 ns budget at its ports plus its port buffer, clamp and channel wire.
set cell_inputs [get_ports {s_axis_cell_tdata[*] s_axis_cell_tuser s_axis_cell_tvalid}]
set_input_delay {*}$outside -max 4.4 $cell_inputs
set_input_delay {*}$outside -min 0.0 $cell_inputs
set_output_delay {*}$outside -max 4.4 [get_ports s_axis_cell_tready]
set_output_delay {*}$outside -min 0.0 [get_ports s_axis_cell_tready]

# Mask stream
# The top's 4.3 ns budget at its ports plus its port buffer, clamp and channel wire.
set mask_outputs [get_ports {m_axis_mask_tdata[*] m_axis_mask_tuser m_axis_mask_tlast m_axis_mask_tvalid}]
set_output_delay {*}$outside -max 4.8 $mask_outputs
set_output_delay {*}$outside -min 0.0 $mask_outputs
set_input_delay {*}$outside -max 4.8 [get_ports m_axis_mask_tready]
set_input_delay {*}$outside -min 0.0 [get_ports m_axis_mask_tready]

# Settings and power controller
# The configuration copy register in the east block drives the settings straight to the east edge.
set_input_delay {*}$outside -max 1.5 [get_ports {settings[*]}]
set_input_delay {*}$outside -min 0.0 [get_ports {settings[*]}]

# close and the partition reset come from power controller registers, the reset through its test bypass.
set_input_delay {*}$outside -max 1.5 [get_ports {close rst_n}]
set_input_delay {*}$outside -min 0.0 [get_ports {close rst_n}]

# settings_pending compares the held settings with the copy, sweep_next compares the frame counter.
set_input_delay {*}$outside -max 2.5 [get_ports {settings_pending sweep_next}]
set_input_delay {*}$outside -min 0.0 [get_ports {settings_pending sweep_next}]

# settings_load enables the 63-bit copy register, frame_start advances the frame counter, drained
# steps the power controller, each behind a clamp.
set_output_delay {*}$outside -max 2.0 [get_ports {settings_load drained}]
set_output_delay {*}$outside -max 2.5 [get_ports frame_start]
set_output_delay {*}$outside -min 0.0 [get_ports {settings_load drained frame_start}]

# Test ports
# They carry no functional data. The top gives them half the period at its own ports, and its port
# buffers add a little.
set_input_delay {*}$outside -max 1.5 [get_ports {test_mode scan_en}]
set_input_delay {*}$outside -min 0.0 [get_ports {test_mode scan_en}]
set_input_delay {*}$outside -max 5.3 [get_ports {scan_in[*]}]
set_input_delay {*}$outside -min 0.0 [get_ports {scan_in[*]}]
set_output_delay {*}$outside -max 5.3 [get_ports {scan_out[*]}]
set_output_delay {*}$outside -min 0.0 [get_ports {scan_out[*]}]
