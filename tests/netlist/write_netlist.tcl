read_db $::env(ODB)

# Physical cells stay in, since the simulation models declare them empty.
write_verilog $::env(NETLIST_OUT)
puts "NETLIST $::env(NETLIST_OUT) from $::env(ODB), [llength [[ord::get_db_block] getInsts]] instances"
