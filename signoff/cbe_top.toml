# Release 1.0 of the top, on the flow platform's cell views that sign-off takes by default
include = ["signoff/cbe_top.limits.toml", "signoff/cbe_top.design.toml"]
design = "design.json"

[files]
synth = "build/top/synth.v"
odb = "build/top/final.odb"
gds = "build/top/final.gds"

# Deck set
# The top has under 10,000 cells, so sign-off runs the kit's extra rules (the maximum runset) on it.

# The top is laid out on its own copy of the partition's abstract, whose blockages end at the outline
# so that the router reaches the pins (flow/top/core_abstract.py).
[[macro]]
name = "cbe_core"
lef = "build/top/cbe_core.lef"
gds = "build/core/final.gds"
lib = { slow = "build/core/cbe_core_slow_1p08V_125C.lib", typical = "build/core/cbe_core_typ_1p20V_25C.lib", fast = "build/core/cbe_core_fast_1p32V_m40C.lib" }
