# A round of the release's timing and design-rule repair (flow/eco.tcl) on the
# ECO's database, with every cell that stood before the round locked while the
# detailed placer runs, so that only new and resized cells move and the frozen
# placement and clock trees of release 1.0 stay as they are.
rename detailed_placement release_detailed_placement
proc detailed_placement {args} {
    set locked {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[$inst getPlacementStatus] ne "PLACED"} continue
        set name [$inst getName]
        if {![dict exists $::before $name]} continue
        if {[lindex [dict get $::before $name] 0] ne [[$inst getMaster] getName]} continue
        $inst setPlacementStatus LOCKED
        lappend locked $inst
    }
    puts "eco: [llength $locked] cells locked for the detailed placement"
    release_detailed_placement {*}$args
    foreach inst $locked {
        $inst setPlacementStatus PLACED
    }
}
source flow/eco.tcl
