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

# synthesis gives the hold term as scan_en or as its inverse: trace it back
# through buffers and inverters to the scan_en pad, and tie it to the value
# that scan_en high gives, so that the counter counts on every pulse
set net $hold
set inverted 0
set source ""
for {set step 0} {$step < 64} {incr step} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} break
    set cell [$driver getInst]
    set master [[$cell getMaster] getName]
    if {[regexp {^sg13g2_(buf|dlygate)} $master]} {
        set net [[$cell findITerm A] getNet]
    } elseif {[regexp {^sg13g2_inv_} $master]} {
        set inverted [expr {!$inverted}]
        set net [[$cell findITerm A] getNet]
    } else {
        set source [$cell getName]
        break
    }
}
if {![string match *scan_en* $source]} { error "the hold term does not come from the scan_en pad (found '$source')" }
set tie_master [expr {$inverted ? "sg13g2_tielo" : "sg13g2_tiehi"}]
set tie_pin [expr {$inverted ? "L_LO" : "L_HI"}]
set tie [odb::dbInst_create $block [[ord::get_db] findMaster $tie_master] case_stagger_tie]
set tie_net [odb::dbNet_create $block case_stagger_tie]
[$tie findITerm $tie_pin] connect $tie_net
foreach inst $drivers {
    foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal] && [$iterm getNet] eq $hold} {
            $iterm disconnect
            $iterm connect $tie_net
        }
    }
}
puts "hold term [$hold getName] ([expr {$inverted ? "inverted " : ""}]scan_en) tied to $tie_master at [lmap inst $drivers { $inst getName }]"

write_verilog $::env(CASE_NETLIST)
