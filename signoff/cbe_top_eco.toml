# Release 1.1 of the top: the timing ECO on the routed 1.0 database, on the partition's 1.1 views, signed
# off on the kit's cell views. With -D layout=build/top -D partition=build/core -D abstract=build/top it
# judges the 1.0 databases the same way, and with -D cells=$FLOW_HOME/platforms/ihp-sg13g2/lib on the
# flow platform's views.
include = ["signoff/cbe_top.limits.toml", "signoff/cbe_top.design.toml"]
design = "design.json"

[vars]
layout = "build/eco/top"
partition = "build/eco/core"
abstract = "build/eco/top"
cells = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/lib"
partition_report = "build/signoff/cbe_core_eco/report.json"

[files]
synth = "build/top/synth.v"
odb = "$layout/final.odb"
gds = "$layout/final.gds"

# Cell views
# The kit's cell Liberty, revision 0.1.4, in place of the flow platform's 0.1.3 that sign-off takes by
# default.
[[corner]]
name = "slow_1p08V_125C"
lib = "$cells/sg13g2_stdcell_slow_1p08V_125C.lib"

[[corner]]
name = "typ_1p20V_25C"
lib = "$cells/sg13g2_stdcell_typ_1p20V_25C.lib"

[[corner]]
name = "fast_1p32V_m40C"
lib = "$cells/sg13g2_stdcell_fast_1p32V_m40C.lib"

# The partition after its ECO
# Its views come from its ECO database, with sign-off's extraction and the kit's cell views, and the top
# is laid out on the copy of its abstract whose blockages end at the outline (flow/top/core_abstract.py).
[[macro]]
name = "cbe_core"
lef = "$abstract/cbe_core.lef"
gds = "$partition/final.gds"
lib = { slow = "$partition/cbe_core_slow_1p08V_125C.lib", typical = "$partition/cbe_core_typ_1p20V_25C.lib", fast = "$partition/cbe_core_fast_1p32V_m40C.lib" }
report = "$partition_report"

# What the ECO keeps
# It only sizes cells and adds buffers. Cells that it leaves alone keep their places, and the clock
# tree, ports and outline are as in release 1.0.
[frozen]
start = "build/top/final.odb"
keep = ["ports", "pins", "pin_order", "outline", "logic", "placement", "clock_tree"]
except = ["clkdelay_902103", "clkdelay_932106"]
reason = "Timing ECO of release 1.1 on the routed database of release 1.0. With the kit's cell views, the two delay buffers that hold back the BIST status registers' clock drove those registers' clock pins at 151.7 ps at the typical corner, over the 150 ps limit. The ECO sized both from buf_2 to buf_4, and legalising moved clkdelay_902103 by 25 um to fit."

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
