source flow/common.tcl
read_db $build/7_route.odb
set out $::env(HANDOFF_DIR)

write_abstract_lef $out/$design.lef

# supply-only cells
# Core fill, pad-ring fill, corners and supply pads have no signal pin, and
# bond pads are metal alone: none carries logic, so the simulation netlist
# leaves them out. Antenna diodes stay, since they sit on signal nets.
set supply_only {}
foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {[dict exists $supply_only [$master getName]]} continue
    set signal 0
    foreach mterm [$master getMTerms] {
        if {[$mterm getSigType] ni {POWER GROUND}} { set signal 1; break }
    }
    if {!$signal || [$master getType] eq "COVER"} { dict set supply_only [$master getName] 1 }
}
puts "supply-only cells: [lsort [dict keys $supply_only]]"

write_verilog -remove_cells [dict keys $supply_only] $out/$design.v
write_verilog -include_pwr_gnd $out/${design}_pg.v
