# netlist of a stage's database for the gate-level simulations
read_db $::env(SIM_DB)
write_verilog $::env(SIM_NETLIST)
