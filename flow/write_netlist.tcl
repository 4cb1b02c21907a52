# Netlist of a stage

read_db $::env(NETLIST_ODB)

# Leave out the taps, which have no logic
write_verilog -remove_cells {sky130_fd_sc_hd__tapvpwrvgnd_1} $::env(NETLIST_FILE)
