# Verilog netlist of a flow database, for the scan shift simulation
read_db $::env(NETLIST_FROM)
write_verilog $::env(NETLIST_TO)
