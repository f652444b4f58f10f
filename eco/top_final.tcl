# Final database, DEF, netlist and parasitics of the top's ECO, and the timing they give

source flow/top/setup.tcl
read_db $::env(ECO_DB)
source flow/top/rc.tcl
source flow/top/views.tcl
write_views final
