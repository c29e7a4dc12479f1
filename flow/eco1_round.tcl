# A round of the release's timing and design-rule repair (flow/eco.tcl) on the
# ECO's database, with every cell that stands when the round reads it locked
# until the round writes its result (fill aside, which the round takes out and
# puts back), so that repair adds and places new cells but moves and resizes
# none of the frozen ones. A first wrapping that locked
# them only around the detailed placement still let the repair move six.
rename read_db release_read_db
proc read_db {args} {
    release_read_db {*}$args
    set ::eco_locked {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[$inst getPlacementStatus] ne "PLACED"} continue
        if {[regexp {^sg13g2_(fill|decap)_} [[$inst getMaster] getName]]} continue
        $inst setPlacementStatus LOCKED
        lappend ::eco_locked $inst
    }
    puts "eco: [llength $::eco_locked] cells locked for the round"
}

proc eco_unlock {} {
    foreach inst $::eco_locked {
        $inst setPlacementStatus PLACED
    }
    set ::eco_locked {}
}

rename write_db release_write_db
proc write_db {args} {
    eco_unlock
    release_write_db {*}$args
}

rename write_def release_write_def
proc write_def {args} {
    eco_unlock
    release_write_def {*}$args
}

source flow/eco.tcl
