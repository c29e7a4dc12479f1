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

# first cell behind a net that is not a buffer, delay cell or inverter, with
# the inversions on the way
proc source_of {net} {
    set inversions 0
    while {[set driver [$net getFirstOutput]] ne "NULL"} {
        set cell [$driver getInst]
        set master [[$cell getMaster] getName]
        if {[regexp {^sg13g2_inv_} $master]} {
            incr inversions
        } elseif {![regexp {^sg13g2_(buf|dlygate)} $master]} {
            return [list $cell $inversions]
        }
        set net [[$cell findITerm A] getNet]
    }
    return [list NULL $inversions]
}

set counter [lmap inst [$block getInsts] {
    expr {[string match u_core.u_clock_reset.stagger* [$inst getName]] ? $inst : [continue]}
}]
if {[llength $counter] != 2} { error "expected two stagger flip-flops, found [llength $counter]" }

# Each next-state gate takes scan_en, or its inverse, as the hold term. The
# routed layout feeds the two gates from different branches of scan_en's
# buffer tree, so each gate's term is traced to the scan_en pad on its own
# and tied to the value that scan_en high gives there.
set tie_high_net ""
set tie_low_net ""
set tied {}
foreach inst $counter {
    lassign [source_of [[$inst findITerm D] getNet]] gate
    if {$gate eq "NULL"} { error "[$inst getName]: D has no next-state gate" }
    # the pin fed from the scan_en pad, on the gate or one gate before it
    set terms {}
    foreach cell [list $gate {*}[lmap iterm [$gate getITerms] {
        expr {[$iterm isInputSignal] && [$iterm getNet] ne "NULL" ? [lindex [source_of [$iterm getNet]] 0] : [continue]}
    }]] {
        if {$cell eq "NULL" || [llength $terms]} continue
        foreach iterm [$cell getITerms] {
            if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL"} continue
            lassign [source_of [$iterm getNet]] source inversions
            if {$source ne "NULL" && [string match *scan_en* [$source getName]]} {
                lappend terms $iterm $inversions
            }
        }
    }
    if {[llength $terms] != 2} { error "[$gate getName] has [expr {[llength $terms] / 2}] inputs from the scan_en pad, not one" }
    lassign $terms iterm inversions
    set value [expr {$inversions % 2 ? "low" : "high"}]
    set tie_net [set tie_${value}_net]
    if {$tie_net eq ""} {
        set master [expr {$value eq "low" ? "sg13g2_tielo" : "sg13g2_tiehi"}]
        set tie [odb::dbInst_create $block [[ord::get_db] findMaster $master] case_stagger_tie_$value]
        set tie_net [odb::dbNet_create $block case_stagger_tie_$value]
        [$tie findITerm [expr {$value eq "low" ? "L_LO" : "L_HI"}]] connect $tie_net
        set tie_${value}_net $tie_net
    }
    $iterm disconnect
    $iterm connect $tie_net
    lappend tied "[$gate getName] [[$iterm getMTerm] getName] $value"
}
puts "hold term tied at [join $tied {, }]"

write_verilog $::env(CASE_NETLIST)
