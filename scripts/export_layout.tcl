# DEF and Verilog of a layout database, for sign-off and the equivalence check

read_db $::env(LAYOUT_DB)
write_def $::env(LAYOUT_DEF)
write_verilog -remove_cells {TAPCELL* FILLER* DECAP*} $::env(LAYOUT_NETLIST)
