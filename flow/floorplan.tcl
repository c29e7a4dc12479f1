source flow/common.tcl
read_views
read_verilog $build/1_synth.v
link_design $design
read_sdc $::env(FUNC_SDC)

set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set tech [$db getTech]

proc um {value} { expr {round($value * $::dbu)} }
proc master_area {name} {
    set master [$::db findMaster $name]
    expr {[$master getWidth] * [$master getHeight] / double($::dbu * $::dbu)}
}
proc snap_up {value step} { expr {ceil($value / $step - 1e-9) * $step} }
proc snap {value step} { expr {round($value / $step) * $step} }

# measured cell area and what scan adds to it
set keep_patterns $::env(SCAN_KEEP)
set cell_area 0.0
set scan_area 0.0
set swapped 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![$master isCore]} continue
    set area [master_area [$master getName]]
    set cell_area [expr {$cell_area + $area}]
    if {![regexp {^sg13g2_(dfrbpq?)_(\d)$} [$master getName] -> kind drive]} continue
    set kept 0
    foreach pattern $keep_patterns {
        if {[string match $pattern [$inst getName]]} { set kept 1 }
    }
    if {$kept} continue
    incr swapped
    set scan_area [expr {$scan_area + [master_area sg13g2_s${kind}_$drive] - $area}]
}

set sram_height [expr {[[$db findMaster $::env(LINE_SRAM)] getHeight] / double($dbu)}]
set line_width [expr {[[$db findMaster $::env(LINE_SRAM)] getWidth] / double($dbu)}]
set audio_width [expr {[[$db findMaster $::env(AUDIO_SRAM)] getWidth] / double($dbu)}]
set line_srams {}
set audio_srams {}
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {$master eq $::env(LINE_SRAM)} { dict set line_srams [$inst getName] $inst }
    if {$master eq $::env(AUDIO_SRAM)} { dict set audio_srams [$inst getName] $inst }
}
set line_srams [lmap name [lsort -dictionary [dict keys $line_srams]] { dict get $line_srams $name }]
set audio_srams [lmap name [lsort -dictionary [dict keys $audio_srams]] { dict get $audio_srams $name }]
set macro_area [expr {([llength $line_srams] * $line_width + [llength $audio_srams] * $audio_width) * $sram_height}]

# die and core as fixed at RTL freeze
lassign $::env(DIE_AREA) die_x0 die_y0 die_x1 die_y1
set die_side [expr {$die_x1 - $die_x0}]
if {$die_x0 != 0 || $die_y0 != 0 || $die_y1 - $die_y0 != $die_side} {
    error "floorplan: DIE_AREA ($::env(DIE_AREA)) is not a square from the origin"
}
lassign $::env(CORE_AREA) core_x0 core_y0 core_x1 core_y1
set band [expr {$::env(SEAL_RING) + $::env(BOND_PAD) + $::env(PAD_CELL) + $::env(CORE_RING)}]
if {min($core_x0, $core_y0) < $band || max($core_x1, $core_y1) > $die_side - $band} {
    error "floorplan: CORE_AREA ($::env(CORE_AREA)) reaches into the pad band of $band um"
}
foreach {value step} [list $core_x0 $::env(TRACK_X) $core_x1 $::env(TRACK_X) $core_y0 $::env(TRACK_Y) $core_y1 $::env(TRACK_Y)] {
    if {abs($value / $step - round($value / $step)) > 1e-6} {
        error "floorplan: CORE_AREA ($::env(CORE_AREA)) is off the routing grid of $::env(TRACK_X) x $::env(TRACK_Y) um"
    }
}
set core_x0 [snap $core_x0 $::env(TRACK_X)]
set core_x1 [snap $core_x1 $::env(TRACK_X)]
set core_y0 [snap $core_y0 $::env(TRACK_Y)]
set core_y1 [snap $core_y1 $::env(TRACK_Y)]
set core_width [expr {$core_x1 - $core_x0}]
set core_height [expr {$core_y1 - $core_y0}]

# The cells that synthesis measured, with the scan swap and the growth that
# placement and its repair were measured to add, must take the
# specification's utilization of the core less the SRAMs.
set planned [expr {($cell_area + $scan_area) * (1.0 + $::env(PLACE_GROWTH))}]
set free_area [expr {$core_width * $core_height - $macro_area}]
set utilization [expr {$planned / $free_area}]
set low [expr {$::env(UTILIZATION) - $::env(UTILIZATION_TOLERANCE)}]
set high [expr {$::env(UTILIZATION) + $::env(UTILIZATION_TOLERANCE)}]
set band_text [format "%.1f%% to %.1f%%" [expr {100 * $low}] [expr {100 * $high}]]
puts [format "floorplan: the netlist's cells would take %.2f%% of the core less the SRAMs (%.0f of %.0f um2)" \
    [expr {100 * $utilization}] $planned $free_area]
if {$utilization > $high} {
    error [format "floorplan: the cells do not fit the outline: %.2f%% of the core less the SRAMs, over the band of %s in a die of %.0f um, where %.0f%% needs %.0f um" \
        [expr {100 * $utilization}] $band_text $die_side [expr {100 * $::env(UTILIZATION)}] \
        [expr {sqrt($planned / $::env(UTILIZATION) + $macro_area) + 2 * $band}]]
}
if {$utilization < $low} {
    error [format "floorplan: the cells take %.2f%% of the core less the SRAMs, under the band of %s; the outline is larger than the netlist needs" \
        [expr {100 * $utilization}] $band_text]
}

# the south side holds the most pads, each with a filler beside it
set south_pads [llength [lsearch -all -inline -regexp [lmap inst [$block getInsts] { $inst getName }] \
    {^u_pad_(test|scan|vdd_south|vss_south|iovdd_south|iovss_south)}]]
set pad_width [expr {[[$db findMaster sg13g2_IOPadIn] getWidth] / double($dbu)}]
set pad_side [expr {2 * ($::env(SEAL_RING) + $::env(BOND_PAD) + $::env(PAD_CELL)) + $south_pads * $pad_width + $south_pads + 1}]
if {$pad_side > $die_side} {
    error "floorplan: the $south_pads south pads need a die of $pad_side um"
}

# each row of two line macros leaves a routing channel at both of its ends
set strip_width [expr {2 * $line_width + $::env(SRAM_COLUMN_GAP)}]
set strip_side [expr {$strip_width + 2 * $::env(STRIP_CHANNEL) + 2 * $band}]
if {$strip_side > $die_side} {
    error "floorplan: the SRAM rows and their channels need a die of $strip_side um"
}

initialize_floorplan -site CoreSite \
    -die_area [list 0 0 $die_side $die_side] \
    -core_area [list $core_x0 $core_y0 $core_x1 $core_y1]

# tracks on the cells' grid
foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
    make_tracks $layer -x_pitch $::env(TRACK_X) -y_pitch $::env(TRACK_Y) -x_offset 0 -y_offset 0
}
make_tracks TopMetal1
make_tracks TopMetal2

proc place_fixed {inst x y orient} {
    $inst setOrient $orient
    $inst setLocation 0 0
    set box [$inst getBBox]
    $inst setLocation [expr {[um $x] - [$box xMin]}] [expr {[um $y] - [$box yMin]}]
    $inst setPlacementStatus FIRM
}

proc inst {name} {
    set found [$::block findInst $name]
    if {$found eq "NULL"} { error "no instance $name" }
    return $found
}

# pad ring
set ring_offset [expr {$::env(SEAL_RING) + $::env(BOND_PAD)}]
set pad_depth $::env(PAD_CELL)
set ring_start [expr {$ring_offset + $pad_depth}]
set ring_end [expr {$die_side - $ring_offset - $pad_depth}]
set sides {
    south {R0 1 0}
    north {MX 1 0}
    west {R270 0 1}
    east {R90 0 1}
}

proc row_place {side position} {
    lassign [dict get $::sides $side] orient along_x along_y
    switch $side {
        south { return [list $position $::ring_offset $orient] }
        north { return [list $position [expr {$::die_side - $::ring_offset - $::pad_depth}] $orient] }
        west { return [list $::ring_offset $position $orient] }
        east { return [list [expr {$::die_side - $::ring_offset - $::pad_depth}] $position $orient] }
    }
}

proc pads_matching {pattern} {
    set found {}
    foreach inst [$::block getInsts] {
        if {[string match $pattern [$inst getName]]} { lappend found [$inst getName] }
    }
    return [lsort -dictionary $found]
}

# spread the named pads evenly between two positions, in order
proc spread_pads {side names start end} {
    set count [llength $names]
    set gap [expr {floor(($end - $start - $count * $::pad_width) / ($count + 1))}]
    if {$gap < 1} { error "$side: [llength $names] pads do not fit" }
    set position [expr {$start + $gap}]
    foreach name $names {
        place_fixed [inst $name] {*}[row_place $side $position]
        dict lappend ::occupied $side [list $position [expr {$position + $::pad_width}]]
        set position [expr {$position + $::pad_width + $gap}]
    }
}

set occupied {}
spread_pads north [list u_pad_iovdd_north u_pad_vdd_north_0 u_pad_vss_north_0 u_pad_clk_core u_pad_rst_n \
    u_pad_spi_sclk u_pad_spi_cs_n u_pad_spi_mosi u_pad_spi_miso u_pad_vdd_north_1 u_pad_vss_north_1 u_pad_iovss_north] \
    $ring_start $ring_end
spread_pads south [concat u_pad_iovss_south u_pad_vdd_south u_pad_test_clk u_pad_test_mode u_pad_scan_en \
    [pads_matching u_pad_scan_in_*] [pads_matching u_pad_scan_out_*] u_pad_vss_south u_pad_iovdd_south] \
    $ring_start $ring_end

# PHYs centred on their edge, cell side facing the core; the west and east
# supply pads stand beside them
set phy_master [[inst u_rx_phy] getMaster]
set phy_length [expr {[$phy_master getHeight] / double($dbu)}]
set phy_depth [expr {[$phy_master getWidth] / double($dbu)}]
set phy_y [snap [expr {$die_side / 2.0 - $phy_length / 2.0}] 21.0]
place_fixed [inst u_rx_phy] $::env(SEAL_RING) $phy_y R0
place_fixed [inst u_ser_phy] [expr {$die_side - $::env(SEAL_RING) - $phy_depth}] $phy_y R180
foreach side {west east} {
    dict lappend occupied $side [list $phy_y [expr {$phy_y + $phy_length}]]
    spread_pads $side [list u_pad_vdd_$side] $ring_start $phy_y
    spread_pads $side [list u_pad_vss_$side] [expr {$phy_y + $phy_length}] $ring_end
}

# corners and fillers
set corner [$db findMaster sg13g2_Corner]
foreach {name x y orient} [list \
    corner_south_west $ring_offset $ring_offset R0 \
    corner_south_east $ring_end $ring_offset MY \
    corner_north_west $ring_offset $ring_end MX \
    corner_north_east $ring_end $ring_end R180] {
    place_fixed [odb::dbInst_create $block $corner $name] $x $y $orient
}

set fillers {sg13g2_Filler10000 50 sg13g2_Filler4000 20 sg13g2_Filler2000 10 sg13g2_Filler1000 5 sg13g2_Filler400 2 sg13g2_Filler200 1}
set filler_count 0
foreach side {north south west east} {
    set position $ring_start
    foreach span [concat [lsort -real -index 0 [dict get $occupied $side]] [list [list $ring_end $ring_end]]] {
        lassign $span from to
        while {$position < $from - 1e-6} {
            foreach {name width} $fillers {
                if {$position + $width <= $from + 1e-6} break
            }
            set filler [odb::dbInst_create $block [$db findMaster $name] io_fill_${side}_[incr filler_count]]
            place_fixed $filler {*}[row_place $side $position]
            set position [expr {$position + $width}]
        }
        set position [expr {max($position, $to)}]
    }
}

# a bond pad on the outer edge of every pad cell, on its pad pin; a signal
# pad's port becomes a pin on its bond pad
set pad_cells {}
foreach cell [$block getInsts] {
    if {[string match sg13g2_IOPad* [[$cell getMaster] getName]]} { lappend pad_cells [$cell getName] }
}
set pad_pin [[[$db findMaster sg13g2_IOPadIn] findMTerm pad] getBBox]
place_bondpad -bond bondpad_70x70 -offset [list [expr {[$pad_pin xMin] / double($dbu)}] [expr {-$::env(BOND_PAD)}]] \
    {*}$pad_cells

# The bond pad's port pin moves from TopMetal2 to its Metal5 layer, since no
# signal may lie above Metal5 and ports count.
set metal5 [$tech findLayer Metal5]
foreach bterm [$block getBTerms] {
    foreach pin [$bterm getBPins] {
        foreach box [$pin getBoxes] {
            if {[[$box getTechLayer] getName] ne "TopMetal2"} continue
            set rect [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
            odb::dbBox_destroy $box
            odb::dbBox_create $pin $metal5 {*}$rect
        }
    }
}

# The PHYs' ports on their pins, on Metal3. A PHY's analog pin is its own
# bond pad, so its port stands 4 um beside the pin and the route stage joins
# the two with a short wire, which the extractor sees.
set analog_offset [expr {4 * $dbu}]
foreach bterm [$block getBTerms] {
    if {[llength [$bterm getBPins]]} continue
    set net [$bterm getNet]
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        set master [$inst getMaster]
        if {[$master isCore]} continue
        set layer [$tech findLayer Metal3]
        set box [$iterm getBBox]
        set shift [expr {[[$iterm getMTerm] getSigType] eq "ANALOG" ? $analog_offset : 0}]
        set pin [odb::dbBPin_create $bterm]
        odb::dbBox_create $pin $layer [$box xMin] [expr {[$box yMin] + $shift}] [$box xMax] [expr {[$box yMax] + $shift}]
        $pin setPlacementStatus FIRM
        break
    }
}

# SRAM rows, north to south: an edge row facing south, three back-to-back
# pairs facing outward and an edge row facing north, which leave four cell
# bands. A row holds at most two line macros and is centred, so that
# channels for vertical routes stay open at both of its ends. The last line
# macro shares the south row with the audio macros, which stand at its west
# end near the audio unit and the decoder. The two macros of a row stand 40 um
# apart: with 10 um, the trial route crowded most of its overflow into that
# gap, the shortest way across the rows from the core's centre.
set gap $::env(SRAM_GAP)
set core_height [expr {$core_y1 - $core_y0}]
set core_width [expr {$core_x1 - $core_x0}]
set rows {
    R0 {line 0 line 1}
    MX {line 2 line 3}
    R0 {line 4 line 5}
    MX {line 6 line 7}
    R0 {line 8 line 9}
    MX {line 10 line 11}
    R0 {line 12 line 13}
    MX {audio 0 audio 1 line 14}
}
set row_count [expr {[llength $rows] / 2}]
set pairs [expr {($row_count - 2) / 2}]
set band_count [expr {$pairs + 1}]
set cell_band [expr {($core_height - $row_count * $sram_height - $pairs * $gap) / $band_count}]

proc place_sram {inst x y orient} {
    set x [snap $x $::env(TRACK_X)]
    set y [expr {floor($y / $::env(TRACK_Y)) * $::env(TRACK_Y)}]
    place_fixed $inst $x $y $orient

    # halos: the wider one on the pin edge
    set halo $::env(SRAM_HALO)
    set pin_halo $::env(SRAM_PIN_HALO)
    set box [$inst getBBox]
    set x0 [expr {[$box xMin] / double($::dbu) - $halo}]
    set x1 [expr {[$box xMax] / double($::dbu) + $halo}]
    set y0 [expr {[$box yMin] / double($::dbu) - ($orient eq "R0" ? $pin_halo : $halo)}]
    set y1 [expr {[$box yMax] / double($::dbu) + ($orient eq "MX" ? $pin_halo : $halo)}]
    create_blockage -region [list [expr {max($x0, $::core_x0)}] [expr {max($y0, $::core_y0)}] \
        [expr {min($x1, $::core_x1)}] [expr {min($y1, $::core_y1)}]]
}

# each row's macros west to east; the edge rows touch the core edge, a band
# lies before each pair and a gap between the rows of a pair
set y $core_y1
set band_spans {}
set row_spans {}
set narrowest_channel $core_width
for {set row 0} {$row < $row_count} {incr row} {
    lassign [lrange $rows [expr {2 * $row}] [expr {2 * $row + 1}]] orient macros
    if {$row % 2 == 1} {
        lappend band_spans [list [expr {$y - $cell_band}] $y]
        set y [expr {$y - $cell_band}]
    } elseif {$row > 0} {
        set y [expr {$y - $gap}]
    }
    set y [expr {$y - $sram_height}]
    if {$row == $row_count - 1} { set y $core_y0 }

    set insts {}
    set width [expr {-$::env(SRAM_COLUMN_GAP)}]
    foreach {kind index} $macros {
        set inst [lindex [expr {$kind eq "line" ? $line_srams : $audio_srams}] $index]
        if {$inst eq ""} { error "no $kind SRAM $index" }
        lappend insts $inst
        set width [expr {$width + [[$inst getMaster] getWidth] / double($dbu) + $::env(SRAM_COLUMN_GAP)}]
    }
    set x [snap [expr {$core_x0 + ($core_width - $width) / 2.0}] $::env(TRACK_X)]
    lappend row_spans [list $y $x $width]
    if {$row > 0 && $row < $row_count - 1} {
        set narrowest_channel [expr {min($narrowest_channel, $x - $core_x0)}]
    }
    foreach inst $insts {
        place_sram $inst $x $y $orient
        set x [expr {$x + [[$inst getMaster] getWidth] / double($dbu) + $::env(SRAM_COLUMN_GAP)}]
    }
}
set listed [llength [concat {*}[lmap {orient macros} $rows { set macros }]]]
if {$listed != 2 * ([llength $line_srams] + [llength $audio_srams])} {
    error "the rows place [expr {$listed / 2}] SRAMs of [expr {[llength $line_srams] + [llength $audio_srams]}]"
}

# Clock roots: the subtree muxes, shift-group gates and reset logic of
# clock_reset stay in a box on the core's vertical centre line in the band
# nearest the centre, so that every subtree starts from the same place. With
# four bands two are equally near; the northern one is nearer the clk_core pad.
set centre_y [expr {($core_y0 + $core_y1) / 2.0}]
set root_band {}
set nearest ""
foreach span $band_spans {
    lassign $span low high
    set distance [expr {$centre_y < $low ? $low - $centre_y : ($centre_y > $high ? $centre_y - $high : 0.0)}]
    if {$nearest eq "" || $distance < $nearest - 1.0} {
        set nearest $distance
        set root_band $span
    }
}
lassign $root_band band_low band_high
set root_x [expr {($core_x0 + $core_x1) / 2.0}]
set root_y [expr {($band_low + $band_high) / 2.0}]
set root_half_width [expr {$::env(ROOT_BOX_WIDTH) / 2.0}]
set root_half_height [expr {$::env(ROOT_BOX_HEIGHT) / 2.0}]
set region [odb::dbRegion_create $block clock_roots]
odb::dbBox_create $region [um [expr {$root_x - $root_half_width}]] [um [expr {$root_y - $root_half_height}]] \
    [um [expr {$root_x + $root_half_width}]] [um [expr {$root_y + $root_half_height}]]
set group [odb::dbGroup_create $region clock_roots]
set root_cells 0
foreach inst [$block getInsts] {
    if {[string match {u_core.u_clock_reset.*} [$inst getName]]} {
        $group addInst $inst
        incr root_cells
    }
}

set row_height [expr {[[[lindex [$block getRows] 0] getSite] getHeight] / double($dbu)}]

# The March controller broadcasts data and addresses to the falling-edge input
# registers of all 17 SRAMs in half a period, so it stays in a box at the
# centre of the other band beside the core's centre.
set march_prefix u_core.u_mbist.u_march.
set march_cells {}
set march_area 0.0
foreach cell [$block getInsts] {
    if {[string equal -length [string length $march_prefix] $march_prefix [$cell getName]]} {
        lappend march_cells $cell
        set name [[$cell getMaster] getName]
        if {[regexp {^sg13g2_(dfrbpq?)_(\d)$} $name -> kind drive]} { set name sg13g2_s${kind}_$drive }
        set march_area [expr {$march_area + [master_area $name]}]
    }
}
set march_band [lindex $band_spans [expr {[lsearch -exact $band_spans $root_band] + 1}]]
lassign $march_band band_low band_high
set march_height [snap_up [expr {sqrt($march_area / $::env(MARCH_DENSITY) / 2.0)}] $row_height]
set march_width [expr {2.0 * $march_height}]
set march_y [expr {($band_low + $band_high - $march_height) / 2.0}]
set region [odb::dbRegion_create $block bist_march]
odb::dbBox_create $region [um [expr {$root_x - $march_width / 2.0}]] [um $march_y] \
    [um [expr {$root_x + $march_width / 2.0}]] [um [expr {$march_y + $march_height}]]
set group [odb::dbGroup_create $region bist_march]
foreach cell $march_cells {
    $group addInst $cell
}

# no rows between the two macros of a row, where no supply strap would reach them
cut_rows -halo_width_x [expr {max($::env(SRAM_HALO), $::env(SRAM_COLUMN_GAP) / 2.0)}] -halo_width_y $::env(SRAM_HALO)

# the derivation, for the floorplan document
set out [open $reports/floorplan.txt w]
puts $out [format "%-28s %12.0f" "cell area, synthesis (um2)" $cell_area]
puts $out [format "%-28s %12d" "flip-flops to swap" $swapped]
puts $out [format "%-28s %12.0f" "scan swap (um2)" $scan_area]
puts $out [format "%-28s %12.4f" "placement growth" $::env(PLACE_GROWTH)]
puts $out [format "%-28s %12.0f" "placed cell area, planned" $planned]
puts $out [format "%-28s %12.0f" "SRAM area (um2)" $macro_area]
puts $out [format "%-28s %12.2f x %.2f" "core (um)" $core_width $core_height]
puts $out [format "%-28s %12.2f %.2f %.2f %.2f" "core box (um)" $core_x0 $core_y0 $core_x1 $core_y1]
puts $out [format "%-28s %12d" "pads on the south side" $south_pads]
puts $out [format "%-28s %12.2f" "die side, south pads (um)" $pad_side]
puts $out [format "%-28s %12.2f" "die side, strip channels (um)" $strip_side]
puts $out [format "%-28s %12.2f" "die side (um)" $die_side]
puts $out [format "%-28s %12.3f" "die area (mm2)" [expr {$die_side * $die_side / 1e6}]]
puts $out [format "%-28s %12d" "SRAM rows" $row_count]
puts $out [format "%-28s %12d" "cell bands" $band_count]
puts $out [format "%-28s %12.2f" "cell band height (um)" $cell_band]
foreach span $row_spans {
    lassign $span y x width
    puts $out [format "%-28s %12.2f %9.2f %9.2f" "row y, x, width (um)" $y $x $width]
}
puts $out [format "%-28s %12.2f" "narrowest inner channel (um)" $narrowest_channel]
puts $out [format "%-28s %12.2f %9.2f" "clock root box centre (um)" $root_x $root_y]
puts $out [format "%-28s %12d" "cells in the root box" $root_cells]
puts $out [format "%-28s %12.2f x %.2f" "March box (um)" $march_width $march_height]
puts $out [format "%-28s %12.1f%%" "utilization at synthesis" [expr {100 * $cell_area / ($core_width * $core_height - $macro_area)}]]
puts $out [format "%-28s %12.2f%%" "utilization planned" [expr {100 * $utilization}]]
puts $out [format "%-28s %12s" "utilization band" $band_text]
close $out

write_stage 2_floorplan
