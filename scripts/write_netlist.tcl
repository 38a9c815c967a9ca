# Netlist of a stored layout without fill, taps and decaps, for the equivalence and scan shift checks

read_db $::env(NETLIST_DB)
write_verilog -remove_cells {TAPCELL* FILLER* DECAP*} $::env(NETLIST_OUT)
