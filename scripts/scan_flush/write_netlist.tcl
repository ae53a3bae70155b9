read_db $::env(NETLIST_SOURCE)
write_verilog $::env(NETLIST_OUT)
