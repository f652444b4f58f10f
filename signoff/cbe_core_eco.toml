# Release 1.1 of the partition: the timing ECO on the routed 1.0 database, signed off on the kit's
# cell views. With -D layout=build/core it judges the 1.0 database the same way, and with
# -D cells=$FLOW_HOME/platforms/ihp-sg13g2/lib on the flow platform's views.
include = ["signoff/cbe_core.limits.toml", "signoff/cbe_core.design.toml"]

[vars]
layout = "build/eco/core"
cells = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/lib"

[files]
synth = "build/core/synth.v"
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

# What the ECO keeps
# It only sizes cells and adds buffers. Cells that it leaves alone keep their places, and the clock
# tree, ports and outline are as in release 1.0.
[frozen]
start = "build/core/final.odb"
keep = ["ports", "pins", "pin_order", "outline", "logic", "placement", "clock_tree"]
except = ["place9011"]
reason = "Timing ECO of release 1.1 on the routed database of release 1.0. Setup repair sized up place9011, a placement buffer on a read-data path into the matcher, and legalising moved it one site (0.48 um) to fit."

# The ECO's margins
# Setup at the slow corner at least 0.05 ns in each mode, and hold at least 0.02 ns at every corner.
[[goal]]
figure = "setup_slack_func_slow_1p08V_125C_ns"
min = 0.05

[[goal]]
figure = "setup_slack_shift_slow_1p08V_125C_ns"
min = 0.05

[[goal]]
figure = "hold_slack_ns"
min = 0.02

# Deck set
# The kit's extra rules (the maximum runset) are left out, as a release run leaves them out above
# 10,000 cells. One of them ran for over two hours single-threaded on the partition and did not end.
[decks]
extra_rules = false
