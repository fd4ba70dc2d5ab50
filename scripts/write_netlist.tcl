read_db $::env(DB)
write_verilog -remove_cells {TAPCELL* FILLER* DECAP*} $::env(NETLIST)
