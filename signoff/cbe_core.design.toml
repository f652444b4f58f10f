design = "designs/cbe_core.json"
patience = 4

[[macro]]
name = "RM_IHPSG13_1P_512x64_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_512x16_c2_bm_bist"

[[mode]]
name = "func"
sdc = ["constraints/cbe_core_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/cbe_core_shift.sdc"]

# Port budgets of the partition, from what sits across its edge on the top (specification, partition ports)
[[timing.port]]
name = ["code_*_dout*", "count_*_dout*"]
modes = ["func"]
input_ns = [0.1, 1.0]

[[timing.port]]
name = ["code_*_addr*", "code_*_din*", "count_*_addr*", "count_*_din*"]
modes = ["func"]
output_ns = [-0.3, 1.2]

[[timing.port]]
name = ["code_*_men*", "code_*_wen*", "code_*_ren*", "count_*_men", "count_*_wen", "count_*_ren"]
modes = ["func"]
output_ns = [-0.2, 1.5]

[[timing.port]]
name = ["s_axis_cell_*"]
modes = ["func"]
input_ns = [0.0, 4.4]
output_ns = [0.0, 4.4]

[[timing.port]]
name = ["m_axis_mask_*"]
modes = ["func"]
input_ns = [0.0, 4.8]
output_ns = [0.0, 4.8]

[[timing.port]]
name = ["settings_pending", "sweep_next"]
modes = ["func"]
input_ns = [0.0, 2.5]

[[timing.port]]
name = ["settings*", "close", "rst_n", "test_mode", "scan_en"]
modes = ["func"]
input_ns = [0.0, 1.5]

[[timing.port]]
name = ["frame_start"]
modes = ["func"]
output_ns = [0.0, 2.5]

[[timing.port]]
name = ["settings_load", "drained"]
modes = ["func"]
output_ns = [0.0, 2.0]

[[timing.port]]
name = ["scan_*"]
modes = ["func"]
input_ns = [0.0, 5.3]
output_ns = [0.0, 5.3]

[[timing.port]]
name = ["*"]
modes = ["shift"]
input_ns = [0.0, 11.0]
output_ns = [0.0, 11.0]

[[timing.port]]
name = ["*"]
driver = "sg13g2_buf_2"
load_ff = 10.0

# Coverage
[[coverage.exclude]]
module = "cbe_matcher"
text = ["if (c + 1 < SUM_BITS) begin"]
reason = "The column heights follow from the operand widths alone, and the top column never rises above its target height, so no carry ever leaves it."

# Scan added by the flow
[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in", "scan_out"]
stage = "layout"
reason = "The partition's scan flops replace its flops before the power grid, and its eight chains are stitched there. The RTL leaves scan_in unread and ties scan_out low. Synthesis puts in the six clock gates and ties their test enables to test_mode, which the RTL does not read, so the RTL has no test-mode behaviour to compare."

# The partition runs on clk alone, and every input, rst_n included, is timed on clk by its port budget,
# so it has no crossing to list.

# Workload power and its feed points
# The window is the sweep frame of the top's workload run. The sources are the chip's five taps a rail
# on the partition's Metal5 pair at mid-height, in the partition's coordinates, as flow/core/pdn.tcl
# writes them to build/core/reports/feed_points.toml.
[power]
workload = "test=workload"
from_ns = "sweep_start_ns"
to_ns = "sweep_end_ns"
sources.VDD_SW = [["Metal5", 400.22, 242.59], ["Metal5", 1220.83, 242.59], ["Metal5", 2041.44, 242.59], ["Metal5", 2862.05, 242.59], ["Metal5", 3682.66, 242.59]]
sources.VSS = [["Metal5", 400.22, 252.59], ["Metal5", 1220.83, 252.59], ["Metal5", 2041.44, 252.59], ["Metal5", 2862.05, 252.59], ["Metal5", 3682.66, 252.59]]
