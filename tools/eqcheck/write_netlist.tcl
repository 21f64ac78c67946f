# Netlist of a checkpoint, without the physical-only cells
read_db $::env(CHECKPOINT)
write_verilog -remove_cells {TAPCELL_* FILLER* DECAP*} $::env(NETLIST)
