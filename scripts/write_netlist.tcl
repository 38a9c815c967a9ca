# Netlist of a stored layout, without fill, taps and decaps (NETLIST_DB, NETLIST_OUT)

read_db $::env(NETLIST_DB)
write_verilog -remove_cells {TAPCELL* FILLER* DECAP*} $::env(NETLIST_OUT)
