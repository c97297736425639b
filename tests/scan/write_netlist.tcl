# Gate netlist of a database, for the shift simulation
read_db $::env(SCAN_DATABASE)
write_verilog $::env(SCAN_NETLIST)
