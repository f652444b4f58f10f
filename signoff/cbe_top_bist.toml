# Release 1.2 of the top: the functional ECO of the memory BIST on the routed 1.1 database, signed off on
# the kit's cell views with the partition of release 1.1. Its RTL and bench are the patched copy that make
# writes to build/bist/src (make bist-source).
include = ["signoff/cbe_top.limits.toml", "signoff/cbe_top.design.toml"]
design = "build/bist/src/design.json"

[vars]
layout = "build/bist/top"
partition = "build/eco/core"
abstract = "build/eco/top"
cells = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/lib"
partition_report = "build/signoff/cbe_core_eco/report.json"

[files]
synth = "build/bist/synth/synth.v"
odb = "$layout/final.odb"
gds = "$layout/final.gds"

# Cell views
# The kit's cell Liberty, revision 0.1.4, as in release 1.1.
[[corner]]
name = "slow_1p08V_125C"
lib = "$cells/sg13g2_stdcell_slow_1p08V_125C.lib"

[[corner]]
name = "typ_1p20V_25C"
lib = "$cells/sg13g2_stdcell_typ_1p20V_25C.lib"

[[corner]]
name = "fast_1p32V_m40C"
lib = "$cells/sg13g2_stdcell_fast_1p32V_m40C.lib"

# The partition of release 1.1
# Its views come from its 1.1 database, and the top is laid out on the copy of its abstract whose blockages
# end at the outline (flow/top/core_abstract.py).
[[macro]]
name = "cbe_core"
lef = "$abstract/cbe_core.lef"
gds = "$partition/final.gds"
lib = { slow = "$partition/cbe_core_slow_1p08V_125C.lib", typical = "$partition/cbe_core_typ_1p20V_25C.lib", fast = "$partition/cbe_core_fast_1p32V_m40C.lib" }
report = "$partition_report"

# What the ECO keeps
# The logic changes by design. The cells that the patch swept from the old cones are gone, and the new
# registers are new sinks of the clock tree. Every other start cell keeps its place.
[frozen]
start = "build/eco/top/final.odb"
keep = ["ports", "pins", "pin_order", "outline", "placement", "clock_tree"]
except = [
    "bist_read_sg13g2_buf_1_X_A_sg13g2_and2_1_X",
    "crossing_far_101937",
    "crossing_far_111939",
    "crossing_far_121941",
    "crossing_far_131943",
    "crossing_far_231963",
    "crossing_far_91935",
    "crossing_near_101938",
    "crossing_near_111940",
    "crossing_near_121942",
    "crossing_near_131944",
    "crossing_near_231964",
    "crossing_near_91936",
    "hold2229",
    "hold2230",
    "hold2231",
    "status_word[3]_reg_D_sg13g2_o21ai_1_Y",
    "status_word[3]_reg_D_sg13g2_o21ai_1_Y_A1_sg13g2_inv_1_Y",
    "status_word[3]_reg_D_sg13g2_o21ai_1_Y_B1_sg13g2_nand4_1_Y",
    "status_word[3]_reg_D_sg13g2_o21ai_1_Y_B1_sg13g2_nand4_1_Y_B_sg13g2_nor2_1_Y",
    "status_word[3]_reg_D_sg13g2_o21ai_1_Y_B1_sg13g2_nand4_1_Y_C_sg13g2_nor4_1_Y",
    "status_word[3]_reg_D_sg13g2_o21ai_1_Y_B1_sg13g2_nand4_1_Y_D_sg13g2_nor4_1_Y",
    "tree_bist_read_sg13g2_buf_1_X_A_0",
    "tree_bist_read_sg13g2_buf_1_X_A_1",
    "u_capture_code_a[0].read_issued_reg_D_sg13g2_a21o_1_X",
    "u_capture_code_a[1].read_issued_reg_D_sg13g2_a21o_1_X",
    "u_capture_code_a[2].read_issued_reg_D_sg13g2_a21o_1_X",
    "u_capture_code_a[3].read_issued_reg_D_sg13g2_a21o_1_X",
    "u_capture_code_b[0].read_issued_reg_D_sg13g2_a21o_1_X",
    "u_capture_code_b[1].read_issued_reg_D_sg13g2_a21o_1_X",
    "u_capture_code_b[2].read_issued_reg_D_sg13g2_a21o_1_X",
    "u_capture_code_b[3].read_issued_reg_D_sg13g2_a21o_1_X",
    "u_capture_count_a.read_issued_reg_D_sg13g2_a21o_1_X",
    "u_capture_count_b.read_issued_reg_D_sg13g2_a21o_1_X",
    "wire1843",
    "u_mbist.u_compare_read",
    "u_mbist.compare_value_reg",
    "u_mbist.compare_count*",
]
reason = "Functional ECO of release 1.2 on the routed database of release 1.1. The compare path of the memory BIST now comes from registers that drive no macro pin (eco/bist/patches/1_compare_registers.patch). The patch removed the 35 cells that its new cones left without a load: the old capture-strobe gates, the compare strobe's AND gate and its tree and crossing buffers, and part of the old cone of status_word[3]_reg with three hold delay cells of release 1.1 on it. The 14 new scan flops (u_compare_read, compare_value_reg and the twelve bits of compare_count) are new sinks of the clk tree, each on the nearest register leaf with room."

# The ECO's margins
# Setup at the slow corner at least 0.05 ns in each mode, and hold at least 0.02 ns at every corner.
[[goal]]
figure = "setup_slack_func_slow_1p08V_125C_ns"
min = 0.05

[[goal]]
figure = "setup_slack_shift_slow_1p08V_125C_ns"
min = 0.05

[[goal]]
figure = "setup_slack_mbist_slow_1p08V_125C_ns"
min = 0.05

[[goal]]
figure = "hold_slack_ns"
min = 0.02

# Deck set
# The top has under 10,000 cells, so sign-off runs the kit's extra rules (the maximum runset) on it.
