read_db $::env(SIM_DB)
set block [ord::get_db_block]

set counter [lmap inst [$block getInsts] {
    expr {[string match u_core.u_clock_reset.stagger* [$inst getName]] ? $inst : [continue]}
}]
if {[llength $counter] != 2} { error "expected two stagger flip-flops, found [llength $counter]" }

set state_nets [lmap inst $counter { [$inst findITerm Q] getNet }]
set input_sets {}
foreach inst $counter {
    set driver [[[$inst findITerm D] getNet] getFirstOutput]
    lappend drivers [$driver getInst]
    lappend input_sets [lmap iterm [[$driver getInst] getITerms] {
        expr {[$iterm isInputSignal] && [$iterm getNet] ne "NULL" ? [$iterm getNet] : [continue]}
    }]
}

# the hold term is the one input that both next-state gates share and that is
# not the count itself
set hold [lmap net [lindex $input_sets 0] {
    expr {$net in [lindex $input_sets 1] && $net ni $state_nets ? $net : [continue]}
}]
if {[llength $hold] != 1} { error "no single hold term between the stagger next-state gates" }

set tie [odb::dbInst_create $block [[ord::get_db] findMaster sg13g2_tielo] case_stagger_tie]
set tie_net [odb::dbNet_create $block case_stagger_tie]
[$tie findITerm L_LO] connect $tie_net
foreach inst $drivers {
    foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal] && [$iterm getNet] eq $hold} {
            $iterm disconnect
            $iterm connect $tie_net
        }
    }
}
puts "hold term [$hold getName] tied low at [lmap inst $drivers { $inst getName }]"

write_verilog $::env(CASE_NETLIST)
