patience = 4

[[macro]]
name = "RM_IHPSG13_1P_512x64_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_512x16_c2_bm_bist"

[[mode]]
name = "func"
sdc = ["constraints/cbe_top_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/cbe_top_shift.sdc"]

[[mode]]
name = "mbist"
sdc = ["constraints/cbe_top_mbist.sdc"]

# Coverage
[[coverage.exclude]]
module = "cbe_pwr_ctrl"
text = ["default: begin"]
reason = "The state register takes only the seven named codes, so code 7 is never entered."

[[coverage.exclude]]
module = "cbe_settings"
text = ["default: begin"]
reason = "The state register takes only the three named codes, so code 3 is never entered."

[[coverage.exclude]]
module = "cbe_matcher"
text = ["if (c + 1 < SUM_BITS) begin"]
reason = "The column heights follow from the operand widths alone, and the top column never rises above its target height, so no carry ever leaves it."

# Scan added by the flow
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in[8]", "scan_in[9]", "scan_in[10]", "scan_out[8]", "scan_out[9]", "scan_out[10]"]
stage = "layout"
reason = "The top's scan flops replace its flops and are stitched into three chains between floorplan and placement. The RTL leaves these ports unread or tied low."

# Reset inputs
# test_mode takes both resets straight from their pins, so the reset scheme holds only with test_mode low.
[[crossing]]
scheme = "reset"
from = ["rst_n"]
to = ["u_reset_sync.stage"]
modes = ["func", "mbist"]
reason = "rst_n asserts and releases through two clk flops without a clear, and every clk register takes its clear from their output."

[[crossing]]
scheme = "reset"
from = ["ring_rst_n"]
to = ["u_ring_reset_sync.*"]
modes = ["func", "mbist"]
reason = "ring_rst_n clears both ring_clk flops of the reset synchronizer at once and leaves them two ring_clk edges later. Every ring_clk register takes its clear from their output."

[[crossing]]
scheme = "other"
from = ["rst_n", "ring_rst_n"]
modes = ["shift"]
reason = "While shifting, test_mode drives every clear straight from its reset pin so that no chain can reset its own domain. The pins are held inactive during shift."

# Power handshake
[[crossing]]
scheme = "synchroniser"
from = ["pd_req"]
to = ["u_pwr_ctrl.u_pd_req_sync.stage"]
reason = "pd_req is an asynchronous level from the SoC, and the power controller acts only on its synchronized copy."

# Settings handshake
[[crossing]]
scheme = "synchroniser"
from = ["u_settings.request"]
to = ["u_settings.u_request_sync.stage"]
reason = "Four-phase request from ring_clk. The level holds until the clk side acknowledges."

[[crossing]]
scheme = "synchroniser"
from = ["u_settings.acknowledge"]
to = ["u_settings.u_acknowledge_sync.stage"]
reason = "Four-phase acknowledge from clk. The level holds until the ring side drops its request."

[[crossing]]
scheme = "synchroniser"
from = ["u_settings.resend*"]
to = ["u_settings.u_resend_sync.stage"]
reason = "Level from clk that asks the ring to send its shadow again after rst_n. It falls only once a capture has been acknowledged."

[[crossing]]
scheme = "synchroniser"
from = ["u_settings.ring_running"]
to = ["u_settings.u_ring_running_sync.stage"]
reason = "Level from ring_clk that is low while the ring is in reset, so the clk side ignores requests and drops a torn capture."

# Bits of the shadow whose default is 1 are stored inverted, and synthesis names those registers after
# their path to the settings output instead of after shadow and captured.
[[crossing]]
scheme = "qualified"
from = ["u_settings.shadow*", "settings_*_sg13g2_mux2_1_X_A0_sg13g2_dfrbpq_1_Q", "sweep_next_*_sg13g2_mux2_1_X_A0_sg13g2_dfrbpq_1_Q"]
reason = "The shadow holds still from the ring's update until the acknowledge returns, and the clk side loads captured only on the synchronized request."

# Status handshake
[[crossing]]
scheme = "synchroniser"
from = ["u_settings.status_request"]
to = ["u_settings.u_status_request_sync.stage"]
reason = "Four-phase request from ring_clk for a status word. The level holds until the clk side acknowledges."

[[crossing]]
scheme = "synchroniser"
from = ["u_settings.status_acknowledge"]
to = ["u_settings.u_status_acknowledge_sync.stage"]
reason = "Four-phase acknowledge from clk. The level holds until the ring side drops its request."

# status_held drives the top's status_word net, whose name its registers take in synthesis.
[[crossing]]
scheme = "qualified"
from = ["u_settings.status_held*", "status_word*"]
reason = "The status word holds still from the clk side's acknowledge until the next request, and the ring loads its chain only on the synchronized acknowledge."

# BIST command
[[crossing]]
scheme = "synchroniser"
from = ["u_ring.bist_request"]
to = ["u_ring.u_bist_request_sync.stage"]
reason = "Four-phase BIST request from ring_clk. The level holds until the clk side acknowledges."

[[crossing]]
scheme = "synchroniser"
from = ["u_ring.bist_acknowledge"]
to = ["u_ring.u_bist_acknowledge_sync.stage"]
reason = "Four-phase BIST acknowledge from clk. The level holds until the ring side drops its request."

# Workload power and its feed points
# The window is the sweep frame of the workload run, the densest activity the engine has. The sources
# are the chip's five taps a rail from flow/top/feed_points.tcl, in the top's coordinates.
[power]
workload = "test=workload"
from_ns = "sweep_start_ns"
to_ns = "sweep_end_ns"
sources.VDD_AON = [["TopMetal1", 387.51, 514.08], ["TopMetal1", 1208.12, 514.08], ["TopMetal1", 2028.73, 514.08], ["TopMetal1", 2849.34, 514.08], ["TopMetal1", 3669.95, 514.08]]
sources.VSS = [["TopMetal1", 410.30, 514.08], ["TopMetal1", 1230.91, 514.08], ["TopMetal1", 2051.52, 514.08], ["TopMetal1", 2872.13, 514.08], ["TopMetal1", 3692.74, 514.08]]
sources.VDD_SW = [["TopMetal1", 433.09, 514.08], ["TopMetal1", 1253.70, 514.08], ["TopMetal1", 2074.31, 514.08], ["TopMetal1", 2894.92, 514.08], ["TopMetal1", 3715.53, 514.08]]
