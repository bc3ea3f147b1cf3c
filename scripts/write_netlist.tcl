# ==============================================================================
# write_netlist.tcl
# Verilog netlist of a database for simulation
# ==============================================================================
# openroad -exit -no_init scripts/write_netlist.tcl with NETLIST_DB and NETLIST set.

read_db $::env(NETLIST_DB)
write_verilog $::env(NETLIST).tmp
file rename -force $::env(NETLIST).tmp $::env(NETLIST)
