# Netlist of a level's database

read_db $::env(DATABASE)
write_verilog $::env(NETLIST)
puts "write_netlist: $::env(DATABASE) -> $::env(NETLIST)"
