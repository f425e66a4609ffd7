# Netlist of a layout stage

read_db $::env(CHECK_DB)

# Leave out cells without function
write_verilog -remove_cells {TAPCELL* FILLER* DECAP*} $::env(CHECK_NETLIST)
puts "write_netlist: $::env(CHECK_NETLIST) from $::env(CHECK_DB)"
