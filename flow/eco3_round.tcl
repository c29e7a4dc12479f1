# ECO 1's repair round on the release 1.2 database: fill alone is taken out
# and put back, and the decap cells stay locked with every other cell
proc remove_fillers {} {
    set count 0
    foreach inst [[ord::get_db_block] getInsts] {
        if {[string match sg13g2_fill_* [[$inst getMaster] getName]]} {
            odb::dbInst_destroy $inst
            incr count
        }
    }
    puts "eco: $count fill cells removed, decap cells kept"
}

rename read_db layout_read_db
proc read_db {args} {
    layout_read_db {*}$args
    set ::decaps_locked {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[$inst getPlacementStatus] eq "PLACED" && [string match sg13g2_decap_* [[$inst getMaster] getName]]} {
            $inst setPlacementStatus LOCKED
            lappend ::decaps_locked $inst
        }
    }
    puts "eco: [llength $::decaps_locked] decap cells locked"
}

proc decaps_unlock {} {
    foreach inst $::decaps_locked {
        $inst setPlacementStatus PLACED
    }
    set ::decaps_locked {}
}

rename write_db layout_write_db
proc write_db {args} {
    decaps_unlock
    layout_write_db {*}$args
}

rename write_def layout_write_def
proc write_def {args} {
    decaps_unlock
    layout_write_def {*}$args
}

source flow/eco1_round.tcl
