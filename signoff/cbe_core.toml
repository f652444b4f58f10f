# Release 1.0 of the partition, on the flow platform's cell views that sign-off takes by default
include = ["signoff/cbe_core.limits.toml", "signoff/cbe_core.design.toml"]

[files]
synth = "build/core/synth.v"
odb = "build/core/final.odb"
gds = "build/core/final.gds"

# Deck set
# The kit's extra rules (the maximum runset) are left out, as a release run leaves them out above
# 10,000 cells. One of them ran for over two hours single-threaded on the partition and did not end.
[decks]
extra_rules = false
