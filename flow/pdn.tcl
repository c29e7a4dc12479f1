source flow/common.tcl
read_views
read_db $build/3_scan.odb

set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set tech [$db getTech]

connect_supplies
set_voltage_domain -name CORE -power VDD -ground VSS

# core grid: rails, TopMetal1 and TopMetal2 straps into the ring. Metal5
# straps across the cell rows cut the rail vias of the rows under them
# (PDN-0179), so Metal5 carries supply over the SRAMs only. TopMetal2 straps
# stay at 5 um, below the width at which TM2.bR asks for 5 um of space.
define_pdn_grid -name core -voltage_domains CORE
add_pdn_ring -grid core -layers {TopMetal2 TopMetal1} -widths 8.0 -spacings 5.0 -core_offsets 3.0 \
    -connect_to_pads
add_pdn_stripe -grid core -layer Metal1 -width 0.44 -followpins -extend_to_core_ring
# TopMetal1 every 37.8 um: at 75.6 um the Metal1 rails between straps dropped
# 1.85% of VDD at the workload's power and 5.7% at 1.25 x shift power
add_pdn_stripe -grid core -layer TopMetal1 -width 4.0 -pitch 37.8 -offset 18.9 -extend_to_core_ring
add_pdn_stripe -grid core -layer TopMetal2 -width 5.0 -pitch 75.6 -offset 18.9 -extend_to_core_ring
add_pdn_connect -grid core -layers {Metal1 TopMetal1}
add_pdn_connect -grid core -layers {TopMetal1 TopMetal2}

# SRAMs: their supply pins run upright on Metal4, so Metal5 straps cross them
define_pdn_grid -name sram -macro -cells {RM_IHPSG13_1P_.*} -grid_over_boundary
add_pdn_stripe -grid sram -layer Metal5 -width 3.0 -pitch 14.0 -offset 4.0
add_pdn_connect -grid sram -layers {Metal4 Metal5}
add_pdn_connect -grid sram -layers {Metal5 TopMetal1}

pdngen -dont_add_pins

# PHYs: they stand outside the core, where pdngen lays no grid, so TopMetal2
# straps are drawn from their TopMetal1 supply stripes to the ring's upright
# TopMetal1 side, between the core's own TopMetal2 straps
proc shapes_on {net layer} {
    set found {}
    foreach swire [$net getSWires] {
        foreach box [$swire getWires] {
            if {![$box isVia] && [[$box getTechLayer] getName] eq $layer} { lappend found $box }
        }
    }
    return $found
}

proc via_array {swire via x y} {
    foreach dx {-2000 0 2000} {
        foreach dy {-1000 1000} {
            odb::dbSBox_create $swire $via [expr {$x + $dx}] [expr {$y + $dy}] STRIPE
        }
    }
}

set tm1 [$tech findLayer TopMetal1]
set tm2 [$tech findLayer TopMetal2]
set top_via [$tech findVia TopVia2EWNS]
set core [$block getCoreArea]
set pitch [expr {round(75.6 * $dbu)}]
set half_width [expr {round(2.5 * $dbu)}]
foreach {name side} {u_rx_phy west u_ser_phy east} {
    set phy [$block findInst $name]
    set box [$phy getBBox]
    foreach {net_name shift} {VDD 0 VSS 37800} {
        set net [$block findNet $net_name]
        set stripe [[$phy findITerm $net_name] getBBox]
        set stripe_x [expr {([$stripe xMin] + [$stripe xMax]) / 2}]
        set ring_x ""
        foreach shape [shapes_on $net TopMetal1] {
            set middle [expr {([$shape xMin] + [$shape xMax]) / 2}]
            if {[$shape getDY] > [$box getDY] && $middle < [$box xMax] + 30000 \
                && $middle > [$box xMin] - 30000 && ($middle < [$core xMin] || $middle > [$core xMax])} {
                set ring_x $middle
            }
        }
        if {$ring_x eq ""} { error "$name: no ring side for $net_name" }
        set swire [odb::dbSWire_create $net ROUTED]
        for {set y [expr {[$core yMin] + $shift}]} {$y < [$box yMax] - 20000} {incr y $pitch} {
            if {$y < [$box yMin] + 20000} continue
            odb::dbSBox_create $swire $tm2 [expr {min($stripe_x, $ring_x) - 4000}] [expr {$y - $half_width}] \
                [expr {max($stripe_x, $ring_x) + 4000}] [expr {$y + $half_width}] STRIPE
            via_array $swire $top_via $stripe_x $y
            via_array $swire $top_via $ring_x $y
        }
    }
}

# supply ports on the bond edge of each supply pad
proc outer_edge {inst} {
    set box [$inst getBBox]
    set x0 [$box xMin]; set y0 [$box yMin]; set x1 [$box xMax]; set y1 [$box yMax]
    set die [$::block getDieArea]
    set inset [expr {5 * $::dbu}]
    set depth [expr {3 * $::dbu}]
    set distances [list [expr {$y0 - [$die yMin]}] [expr {[$die yMax] - $y1}] [expr {$x0 - [$die xMin]}] [expr {[$die xMax] - $x1}]]
    switch [lsearch $distances [tcl::mathfunc::min {*}$distances]] {
        0 { return [list [expr {$x0 + $inset}] $y0 [expr {$x1 - $inset}] [expr {$y0 + $depth}]] }
        1 { return [list [expr {$x0 + $inset}] [expr {$y1 - $depth}] [expr {$x1 - $inset}] $y1] }
        2 { return [list $x0 [expr {$y0 + $inset}] [expr {$x0 + $depth}] [expr {$y1 - $inset}]] }
        3 { return [list [expr {$x1 - $depth}] [expr {$y0 + $inset}] $x1 [expr {$y1 - $inset}]] }
    }
}

set top_layer [$tech findLayer TopMetal2]
foreach {net_name master kind} {VDD sg13g2_IOPadVdd POWER VSS sg13g2_IOPadVss GROUND \
    IOVDD sg13g2_IOPadIOVdd POWER IOVSS sg13g2_IOPadIOVss GROUND} {
    set net [$block findNet $net_name]
    $net setSpecial
    set bterm [odb::dbBTerm_create $net $net_name]
    $bterm setSigType $kind
    $bterm setIoType INOUT
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] getName] ne $master} continue
        set pin [odb::dbBPin_create $bterm]
        odb::dbBox_create $pin $top_layer {*}[outer_edge $inst]
        $pin setPlacementStatus FIRM
    }
}

write_stage 4_pdn
