# ECO 1's patch step on the release 1.2 database. The kit's decap cells are
# spacer cells that remove_fillers would take out with the fill, so fill alone
# goes and the decap cells stay where ECO 2 put them.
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

source flow/eco1_patch.tcl
