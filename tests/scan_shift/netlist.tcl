# Netlist of one placed or final database
read_db $::env(DATABASE)
write_verilog $::env(NETLIST)
