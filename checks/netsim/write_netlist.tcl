# ============================================================================
# write_netlist.tcl  Netlist of a layout database for simulation
# ============================================================================

if {![file exists $::env(NETLIST_ODB)]} {
    puts "NETLIST FAIL no database $::env(NETLIST_ODB)"
    exit 1
}
read_db $::env(NETLIST_ODB)
write_verilog $::env(NETLIST_OUT)
puts "NETLIST PASS $::env(NETLIST_OUT)"
