# laypnr's database is not OpenROAD's, so sign-off and the equivalence check get DEF and Verilog.
read_db $::env(LAYOUT_DB)
write_def $::env(LAYOUT_DEF)
write_verilog $::env(LAYOUT_NETLIST)
