# Netlist of the ECO's start

read_db $::env(START_DB)
write_verilog $::env(NETLIST_OUT)
