# Registers that the RTL change adds or whose next value it changes
u_mbist.u_compare_read
u_mbist.compare_value_reg
u_mbist.compare_count[0]_reg
u_mbist.compare_count[1]_reg
u_mbist.compare_count[2]_reg
u_mbist.compare_count[3]_reg
u_mbist.compare_count[4]_reg
u_mbist.compare_count[5]_reg
u_mbist.compare_count[6]_reg
u_mbist.compare_count[7]_reg
u_mbist.compare_count[8]_reg
u_mbist.compare_count[9]_reg
u_mbist.compare_count[10]_reg
u_mbist.compare_count[11]_reg
u_mbist.check_issued_reg
u_mbist.expected_issued_reg
status_word[3]_reg
u_capture_code_a[0].read_issued_reg
u_capture_code_a[1].read_issued_reg
u_capture_code_a[2].read_issued_reg
u_capture_code_a[3].read_issued_reg
u_capture_code_b[0].read_issued_reg
u_capture_code_b[1].read_issued_reg
u_capture_code_b[2].read_issued_reg
u_capture_code_b[3].read_issued_reg
u_capture_count_a.read_issued_reg
u_capture_count_b.read_issued_reg
