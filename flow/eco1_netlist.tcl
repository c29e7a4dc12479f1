# the routed release netlist, as the layout has it after repair, for the
# comparison that finds the ECO's logic
read_db $::env(ECO_START)
write_verilog $::env(ECO_NETLIST)
