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
set block [ord::get_db_block]

# the register behind the serializer's tx_enable, through buffers and inverters
set net [[[$block findInst u_ser_phy] findITerm tx_enable] getNet]
while {1} {
    set driver [[$net getFirstOutput] getInst]
    set cell [[$driver getMaster] getName]
    if {![regexp {^sg13g2_(buf|inv)_} $cell]} break
    set net [[$driver findITerm A] getNet]
}
if {![regexp {^sg13g2_s?dfrbp} $cell]} { error "tx_enable comes from $cell [$driver getName], not a register" }

set tie [odb::dbInst_create $block [[ord::get_db] findMaster sg13g2_tiehi] case_reset_tie]
set tie_net [odb::dbNet_create $block case_reset_tie]
[$tie findITerm L_HI] connect $tie_net
set reset [$driver findITerm RESET_B]
$reset disconnect
$reset connect $tie_net
puts "RESET_B of [$driver getName] tied high"

write_verilog $::env(CASE_NETLIST)
