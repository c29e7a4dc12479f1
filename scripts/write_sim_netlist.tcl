# netlist of a stage's database for the gate-level simulations
read_db $::env(SIM_DB)

# bond pads are metal alone, with no model behind them
foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getType] ne "COVER"} continue
    foreach iterm [$inst getITerms] {
        if {[$iterm getNet] ne "NULL"} { [$iterm getNet] setDoNotTouch 0 }
        $iterm disconnect
    }
    odb::dbInst_destroy $inst
}
write_verilog $::env(SIM_NETLIST)
