# Writes the netlist of a placed database for the scan shift check
read_db $::env(SCAN_DB)
write_verilog $::env(SCAN_NETLIST)
