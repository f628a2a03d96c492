# ==========================================================================
# write_netlist.tcl : Verilog netlist of a placed database
# ==========================================================================

source flow/load.tcl

read_views
read_db $::env(DATABASE)
write_verilog $::env(NETLIST)
