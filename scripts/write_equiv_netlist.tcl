set design $::env(DESIGN)
set build $::env(BUILD_DIR)
set stage $::env(EQUIV_STAGE)
set out $::env(EQUIV_DIR)

# the synthesized netlist has no database of its own
if {$stage eq "1_synth"} {
    read_lef $::env(TECH_LEF)
    foreach lef $::env(LEF_FILES) {
        read_lef $lef
    }
    foreach lib $::env(SLOW_LIB_FILES) {
        read_liberty $lib
    }
    read_verilog $build/1_synth.v
    link_design $design
} else {
    read_db $build/$stage.odb
    write_verilog $out/$stage.v
}

set block [ord::get_db_block]

# bond pads are metal alone, with no cell of the libraries behind them
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getType] ne "COVER"} continue
    foreach iterm [$inst getITerms] {
        if {[$iterm getNet] ne "NULL"} { [$iterm getNet] setDoNotTouch 0 }
        $iterm disconnect
    }
    odb::dbInst_destroy $inst
}

# scan outputs and their pads
set removed 0
foreach bterm [$block getBTerms] {
    if {![string match {scan_out\[*\]} [$bterm getName]]} continue
    set net [$bterm getNet]
    $net setDoNotTouch 0
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {![string match PAD* [[$inst getMaster] getType]]} {
            error "scan output [$bterm getName] reaches [$inst getName], which is no pad"
        }
        $inst setDoNotTouch 0
        odb::dbInst_destroy $inst
    }
    odb::dbNet_destroy $net
    incr removed
}
if {$removed != 8} { error "expected 8 scan outputs, found $removed" }

# The scan pad is a box to the check, so the constant on the scan_en port
# would stop at it. Every scan flip-flop therefore takes its SCE from the
# port itself, while the pad still feeds the functional logic of the RTL.
set scan_en [[$block findBTerm scan_en] getNet]
$scan_en setDoNotTouch 0
set moved 0
foreach inst [$block getInsts] {
    set pin [$inst findITerm SCE]
    if {$pin eq "NULL" || ![string match sg13g2_sdf* [[$inst getMaster] getName]]} continue
    [$pin getNet] setDoNotTouch 0
    $pin disconnect
    $pin connect $scan_en
    incr moved
}
if {$stage ne "1_synth" && $moved == 0} { error "no scan flip-flop in $stage" }

write_verilog $out/in/$stage.v
puts "equivalence copy of $stage: $removed scan outputs removed, $moved scan enables on the port"
