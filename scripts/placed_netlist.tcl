# Netlist of a placed database

read_db $::env(NETLIST_DB)
write_verilog $::env(NETLIST_OUT)
puts "Wrote $::env(NETLIST_OUT) from $::env(NETLIST_DB)"
