# netlist of one stage's database, for simulation
read_db $::env(STAGE_ODB)
write_verilog $::env(STAGE_VERILOG)
