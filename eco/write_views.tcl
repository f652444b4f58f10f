# Final database, DEF and netlist of an ECO, before extraction drops the router's patches

read_db $::env(ECO_DB)
set stem $::env(ECO_STEM)
write_db $stem.odb
write_def $stem.def
write_verilog $stem.v
