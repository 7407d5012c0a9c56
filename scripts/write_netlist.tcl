# ----------------------------------------------------------------------------
# write_netlist.tcl : gate-level Verilog from a database
# ----------------------------------------------------------------------------

read_db $::env(DATABASE)
write_verilog $::env(NETLIST)
