# Release 1.3 of the partition: the routed 1.1 database with spare cells in its base layers, signed off on
# the kit's cell views.
include = ["signoff/cbe_core.limits.toml", "signoff/cbe_core.design.toml"]

[vars]
layout = "build/spare/core"
cells = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/lib"

[files]
synth = "build/core/synth.v"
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

# What the spares keep
# Insertion adds cells on free sites and tie nets, and locks every other cell.
[frozen]
start = "build/eco/core/final.odb"
keep = ["ports", "pins", "pin_order", "outline", "placement", "clock_tree"]
except = ["spare_*"]
reason = "Spare cells of release 1.3 (eco/spare/insert.tcl): 69 modules of 14 spares and 5 tie cells each, named spare_MM_*, added on free sites of the routed 1.1 partition with every other cell locked. They drive nothing, and their flops are tied and on no clock."

# The release's margins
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
# 10,000 cells.
[decks]
extra_rules = false
