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
# With 3 um between core and ring, the east side came out 1.16 um from the
# pads and the grid generator cut the VDD ring there, leaving its north-east
# corner open. At 2 um every side is whole.
# The ring stays at 5 um, below the width at which TM2.bR asks for 5 um of
# space, and with its 5 um gap, which the pad joints need (TM2.bR), takes
# 17 um of the 20 um band inside the pads.
add_pdn_ring -grid core -layers {TopMetal2 TopMetal1} -widths 5.0 -spacings 5.0 -core_offsets 2.0
add_pdn_stripe -grid core -layer Metal1 -width 0.44 -followpins -extend_to_core_ring
# TopMetal1 every 37.8 um: at 75.6 um the Metal1 rails between straps dropped
# 1.85% of VDD at the workload's power and 5.7% at 1.25 x shift power
add_pdn_stripe -grid core -layer TopMetal1 -width 4.0 -pitch 37.8 -offset 18.9 -extend_to_core_ring

# The TopMetal2 straps are centred in the core height, so that the outermost
# keep as far from the ring as the pitch allows.
set core [$block getCoreArea]
set core_height [expr {[$core dy] / double($dbu)}]
set strap_pitch 75.6
set strap_step [expr {$strap_pitch / 2}]
set strap_count [expr {int(floor($core_height / $strap_step))}]
set strap_offset [expr {round(($core_height - ($strap_count - 1) * $strap_step) / 2 * 100) / 100.0}]
add_pdn_stripe -grid core -layer TopMetal2 -width 5.0 -pitch $strap_pitch -offset $strap_offset -extend_to_core_ring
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

# two columns, whose landings stay inside the 5 um ring
proc via_array {swire via x y} {
    foreach dx {-1000 1000} {
        foreach dy {-1000 1000} {
            odb::dbSBox_create $swire $via [expr {$x + $dx}] [expr {$y + $dy}] STRIPE
        }
    }
}

set tm1 [$tech findLayer TopMetal1]
set tm2 [$tech findLayer TopMetal2]
set top_via [$tech findVia TopVia2EWNS]
set pitch [expr {round($strap_pitch * $dbu)}]
set half_width [expr {round(2.5 * $dbu)}]
set phy_start [expr {round(($strap_offset - $strap_step / 2) * $dbu)}]
foreach {name side} {u_rx_phy west u_ser_phy east} {
    set phy [$block findInst $name]
    set box [$phy getBBox]
    foreach {net_name shift} [list VDD 0 VSS [expr {$pitch / 2}]] {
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
        for {set y [expr {[$core yMin] + $phy_start + $shift}]} {$y < [$box yMax] - 20000} {incr y $pitch} {
            if {$y < [$box yMin] + 20000} continue
            odb::dbSBox_create $swire $tm2 [expr {min($stripe_x, $ring_x) - 4000}] [expr {$y - $half_width}] \
                [expr {max($stripe_x, $ring_x) + 4000}] [expr {$y + $half_width}] STRIPE
            via_array $swire $top_via $stripe_x $y
            via_array $swire $top_via $ring_x $y
        }
    }
}

# pad joints
# Each supply pad is joined straight to its own ring. The ring generator's
# pad connections were a few narrow straps on the west and east sides only,
# which the north and south pads reached round the corners over the pad
# ring's rails, and most of the functional drop fell there. A joint spans
# the middle 65 um of its pad. A VDD pad joins the outer ring on TopMetal2
# from its own TopMetal2 pin. A VSS pad has its core-side rail on TopMetal1
# only, so its joint crosses the VDD ring on TopMetal1 under a TopMetal2 side
# of the ring, or on TopMetal2 over a TopMetal1 side. A joint keeps 5 um from
# the other net's shapes on its layer (TM2.bR for the wide parts), so it is
# cut into fingers there.
proc pad_frame {inst} {
    set box [$inst getBBox]
    set die [$::block getDieArea]
    set distances [list [expr {[$box yMin] - [$die yMin]}] [expr {[$die yMax] - [$box yMax]}] \
        [expr {[$box xMin] - [$die xMin]}] [expr {[$die xMax] - [$box xMax]}]]
    set side [lindex {south north west east} [lsearch $distances [tcl::mathfunc::min {*}$distances]]]
    return [list $side $box]
}

# box from spans along the pad's edge and in depth from its bond edge (um)
proc pad_box {frame along0 along1 depth0 depth1} {
    lassign $frame side box
    foreach name {along0 along1 depth0 depth1} { set $name [expr {round([set $name] * $::dbu)}] }
    switch $side {
        south { return [list [expr {[$box xMin] + $along0}] [expr {[$box yMin] + $depth0}] [expr {[$box xMin] + $along1}] [expr {[$box yMin] + $depth1}]] }
        north { return [list [expr {[$box xMin] + $along0}] [expr {[$box yMax] - $depth1}] [expr {[$box xMin] + $along1}] [expr {[$box yMax] - $depth0}]] }
        west { return [list [expr {[$box xMin] + $depth0}] [expr {[$box yMin] + $along0}] [expr {[$box xMin] + $depth1}] [expr {[$box yMin] + $along1}]] }
        east { return [list [expr {[$box xMax] - $depth1}] [expr {[$box yMin] + $along0}] [expr {[$box xMax] - $depth0}] [expr {[$box yMin] + $along1}]] }
    }
}

# the ring side of a net that runs along the pad, as a depth span (um)
proc ring_depth {frame net_name} {
    lassign $frame side box
    set best ""
    foreach swire [[$::block findNet $net_name] getSWires] {
        foreach shape [$swire getWires] {
            if {[$shape isVia] || [$shape getWireShapeType] ne "RING"} continue
            set along_x [expr {$side in {south north}}]
            if {$along_x != ([$shape getDX] > [$shape getDY])} continue
            switch $side {
                south { set span [list [expr {[$shape yMin] - [$box yMin]}] [expr {[$shape yMax] - [$box yMin]}]] }
                north { set span [list [expr {[$box yMax] - [$shape yMax]}] [expr {[$box yMax] - [$shape yMin]}]] }
                west { set span [list [expr {[$shape xMin] - [$box xMin]}] [expr {[$shape xMax] - [$box xMin]}]] }
                east { set span [list [expr {[$box xMax] - [$shape xMax]}] [expr {[$box xMax] - [$shape xMin]}]] }
            }
            if {[lindex $span 0] < 0} continue
            if {$best eq "" || [lindex $span 0] < [lindex $best 0]} {
                set best [list {*}$span [[$shape getTechLayer] getName]]
            }
        }
    }
    if {$best eq ""} { error "no $net_name ring beside a pad on the $side side" }
    lassign $best depth0 depth1 layer
    return [list [expr {$depth0 / double($::dbu)}] [expr {$depth1 / double($::dbu)}] $layer]
}

# parts of a box on a layer that keep the space from every shape of another net
proc fingers {frame box layer other space} {
    lassign $box x0 y0 x1 y1
    set along_x [expr {[lindex $frame 0] in {south north}}]
    set space [expr {round($space * $::dbu)}]
    set cuts {}
    foreach swire [[$::block findNet $other] getSWires] {
        foreach shape [$swire getWires] {
            if {[$shape isVia] || [[$shape getTechLayer] getName] ne $layer} continue
            if {[$shape xMax] + $space <= $x0 || [$shape xMin] - $space >= $x1
                || [$shape yMax] + $space <= $y0 || [$shape yMin] - $space >= $y1} continue
            if {$along_x} {
                lappend cuts [list [expr {[$shape xMin] - $space}] [expr {[$shape xMax] + $space}]]
            } else {
                lappend cuts [list [expr {[$shape yMin] - $space}] [expr {[$shape yMax] + $space}]]
            }
        }
    }
    set start [expr {$along_x ? $x0 : $y0}]
    set end [expr {$along_x ? $x1 : $y1}]
    set parts {}
    foreach cut [concat [lsort -integer -index 0 $cuts] [list [list $end $end]]] {
        lassign $cut from to
        if {$from - $start >= 6 * $::dbu} {
            lappend parts [expr {$along_x ? [list $start $y0 $from $y1] : [list $x0 $start $x1 $from]}]
        }
        set start [expr {max($start, $to)}]
    }
    return $parts
}

# A part that ends short of a shape of its own net on the same layer,
# closer than the layer's spacing, is stretched to meet it (a notch breaks the
# spacing rule as a gap to another net does).
proc close_gaps {frame part layer net_name} {
    lassign $part x0 y0 x1 y1
    set along_x [expr {[lindex $frame 0] in {south north}}]
    set reach [expr {round(2.0 * $::dbu)}]
    foreach swire [[$::block findNet $net_name] getSWires] {
        foreach shape [$swire getWires] {
            if {[$shape isVia] || [[$shape getTechLayer] getName] ne $layer} continue
            if {$along_x} {
                if {[$shape yMax] <= $y0 || [$shape yMin] >= $y1} continue
                if {[$shape xMin] > $x1 && [$shape xMin] - $x1 < $reach} { set x1 [$shape xMin] }
                if {[$shape xMax] < $x0 && $x0 - [$shape xMax] < $reach} { set x0 [$shape xMax] }
            } else {
                if {[$shape xMax] <= $x0 || [$shape xMin] >= $x1} continue
                if {[$shape yMin] > $y1 && [$shape yMin] - $y1 < $reach} { set y1 [$shape yMin] }
                if {[$shape yMax] < $y0 && $y0 - [$shape yMax] < $reach} { set y0 [$shape yMax] }
            }
        }
    }
    return [list $x0 $y0 $x1 $y1]
}

# TopVia2 cuts that the grid generator placed, in 10 um bins, since a joint
# often lands where a strap already meets the ring
set grid_cuts {}
foreach net_name {VDD VSS} {
    foreach swire [[$block findNet $net_name] getSWires] {
        foreach shape [$swire getWires] {
            if {![$shape isVia]} continue
            foreach part [$shape getViaBoxes] {
                if {[[$part getTechLayer] getName] ne "TopVia2"} continue
                set bin [list [expr {[$part xMin] / 10000}] [expr {[$part yMin] / 10000}]]
                dict lappend grid_cuts $bin [list [$part xMin] [$part yMin] [$part xMax] [$part yMax]]
            }
        }
    }
}

proc clear_of_cuts {x y} {
    set space 1600
    foreach dx {-1 0 1} {
        foreach dy {-1 0 1} {
            set bin [list [expr {$x / 10000 + $dx}] [expr {$y / 10000 + $dy}]]
            if {![dict exists $::grid_cuts $bin]} continue
            foreach cut [dict get $::grid_cuts $bin] {
                lassign $cut x0 y0 x1 y1
                if {$x + $space > $x0 && $x - $space < $x1 && $y + $space > $y0 && $y - $space < $y1} { return 0 }
            }
        }
    }
    return 1
}

# TopVia2 cuts on a 2 um pitch over the overlap of two boxes, clear of the
# grid generator's cuts
proc via_field {swire box other} {
    set x0 [expr {max([lindex $box 0], [lindex $other 0]) + 1000}]
    set y0 [expr {max([lindex $box 1], [lindex $other 1]) + 1000}]
    set x1 [expr {min([lindex $box 2], [lindex $other 2]) - 1000}]
    set y1 [expr {min([lindex $box 3], [lindex $other 3]) - 1000}]
    for {set x $x0} {$x <= $x1} {incr x 2000} {
        for {set y $y0} {$y <= $y1} {incr y 2000} {
            if {[clear_of_cuts $x $y]} { odb::dbSBox_create $swire $::top_via $x $y STRIPE }
        }
    }
}

foreach {net_name other master} {VDD VSS sg13g2_IOPadVdd VSS VDD sg13g2_IOPadVss} {
    set net [$block findNet $net_name]
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] getName] ne $master} continue
        set frame [pad_frame $inst]
        lassign [ring_depth $frame $net_name] ring0 ring1 ring_layer
        set ring [pad_box $frame 7.5 72.5 $ring0 $ring1]
        set swire [odb::dbSWire_create $net ROUTED]
        # three fingers 5 um apart: TopMetal wider than 30 um needs slits (Slt.c)
        foreach {along0 along1} {7.5 26.0 31.0 49.0 54.0 72.5} {
            if {$net_name eq "VDD"} {
                # from the pad's TopMetal2 pin (141.5 to 156.5 um deep)
                foreach part [fingers $frame [pad_box $frame $along0 $along1 141.5 $ring1] TopMetal2 $other 5.0] {
                    odb::dbSBox_create $swire $tm2 {*}$part STRIPE
                    # clear of the pad's obstruction (156.5 um deep) the joint may
                    # widen to meet a ring shape beside it
                    lassign [pad_box $frame -1000 1000 160.0 1000] cx0 cy0 cx1 cy1
                    lassign $part px0 py0 px1 py1
                    set outside [list [expr {max($px0, $cx0)}] [expr {max($py0, $cy0)}] [expr {min($px1, $cx1)}] [expr {min($py1, $cy1)}]]
                    set patch [close_gaps $frame $outside TopMetal2 $net_name]
                    if {$patch ne $outside} { odb::dbSBox_create $swire $tm2 {*}$patch STRIPE }
                    if {$ring_layer eq "TopMetal1"} { via_field $swire $part $ring }
                }
            } elseif {$ring_layer eq "TopMetal2"} {
                # from the pad's TopMetal1 rail (160 to 178 um deep), under the VDD ring
                foreach part [fingers $frame [pad_box $frame $along0 $along1 160.0 $ring1] TopMetal1 $other 5.0] {
                    set part [close_gaps $frame $part TopMetal1 $net_name]
                    odb::dbSBox_create $swire $tm1 {*}$part STRIPE
                    via_field $swire $part $ring
                }
            } else {
                # up from the pad's TopMetal1 rail, over the VDD ring, down to its own
                set rail [pad_box $frame 7.5 72.5 160.0 178.0]
                foreach part [fingers $frame [pad_box $frame $along0 $along1 160.0 $ring1] TopMetal2 $other 5.0] {
                    set part [close_gaps $frame $part TopMetal2 $net_name]
                    odb::dbSBox_create $swire $tm2 {*}$part STRIPE
                    via_field $swire $part $rail
                    via_field $swire $part $ring
                }
            }
        }
        if {![llength [$swire getWires]]} { error "[$inst getName]: no room for a joint to the $net_name ring" }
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
