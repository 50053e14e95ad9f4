# Netlist of a layout database

set database $::env(SCAN_DATABASE)
set netlist $::env(SCAN_NETLIST)

# Read the database
puts "scan: reading $database"
read_db $database

# Write the cells and their nets, without supplies
write_verilog $netlist
puts "scan: wrote $netlist"
