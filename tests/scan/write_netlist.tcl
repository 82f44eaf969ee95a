# =============================================================================
# write_netlist.tcl : gate netlist of a placed or routed database
# =============================================================================

read_db $::env(NETLIST_DATABASE)
write_verilog $::env(NETLIST_OUTPUT)
