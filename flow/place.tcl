source flow/common.tcl
read_views
read_db $build/4_pdn.odb
read_sdc $::env(FUNC_SDC)

layout_settings


if {$::env(PLACE_TIMING_DRIVEN)} {
    global_placement -density $::env(PLACE_DENSITY) -timing_driven
} else {
    global_placement -density $::env(PLACE_DENSITY)
}

# SRAM output registers beside their pins. The read data leaves a macro
# 5.6 ns after its clock at the slow corner, so the wire to its register has
# under a nanosecond; the placer, which sees the register's load in the read
# mux, left some of them hundreds of microns away. Each goes next to its pin,
# beyond the pin halo, before the chains are stitched by location.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set clearance [expr {round(($::env(SRAM_PIN_HALO) + 2.0) * $dbu)}]

# the register on a net, through the buffers that placement may have put
# in front of it; each cell on the way goes to the same spot
proc pull_to {net x y depth} {
    foreach load [$net getITerms] {
        if {![$load isInputSignal]} continue
        set cell [$load getInst]
        set master [[$cell getMaster] getName]
        if {[regexp {^sg13g2_s?dfrbpq?_} $master]} {
            $cell setLocation $x $y
            return 1
        }
        if {$depth < 5 && [regexp {^sg13g2_(buf|inv)_} $master]} {
            $cell setLocation $x $y
            foreach output [$cell getITerms] {
                if {[$output isOutputSignal] && [$output getNet] ne "NULL"
                    && [pull_to [$output getNet] $x $y [expr {$depth + 1}]]} { return 1 }
            }
        }
    }
    return 0
}

proc load_tree {net depth} {
    set names {}
    foreach load [$net getITerms] {
        if {![$load isInputSignal]} continue
        set cell [$load getInst]
        set text "[[$cell getMaster] getName]/[[$load getMTerm] getName]"
        if {$depth < 4} {
            foreach output [$cell getITerms] {
                if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                    append text " -> \[[load_tree [$output getNet] [expr {$depth + 1}]]\]"
                }
            }
        }
        lappend names $text
    }
    return [join $names {, }]
}

set moved 0
set pins 0
set unmoved {}
foreach macro [$block getInsts] {
    if {![string match RM_IHPSG13_* [[$macro getMaster] getName]]} continue
    set box [$macro getBBox]
    set pins_south [expr {[$macro getOrient] eq "R0"}]
    set height [[[ord::get_db] findMaster sg13g2_sdfrbpq_1] getHeight]
    foreach iterm [$macro getITerms] {
        if {![string match A_DOUT* [[$iterm getMTerm] getName]]} continue
        incr pins
        set net [$iterm getNet]
        if {$net eq "NULL"} continue
        set pin [$iterm getBBox]
        set x [expr {([$pin xMin] + [$pin xMax]) / 2}]
        set y [expr {$pins_south ? [$box yMin] - $clearance - $height : [$box yMax] + $clearance}]
        if {[pull_to $net $x $y 0]} {
            incr moved
        } else {
            lappend unmoved "[$macro getName]/[[$iterm getMTerm] getName] ([load_tree $net 0])"
        }
    }
}
puts "SRAM output registers placed beside their pins: $moved of $pins pins"
if {$moved != $pins} { error "$pins SRAM output pins, but $moved registers found behind them; none behind [join $unmoved {, }]" }

# The falling-edge input registers go beside their macro pins too. A register
# left at its logic drives the macro over half a period less the macro's
# setup of up to 1 ns, and the falling-edge tree reaches it up to 1.5 ns after
# the macro's clock: one enable register 500 um from its macro missed by
# 1.0 ns after routing. Beside the pin, the long wire lies before it, where
# that skew is in the path's favour.
proc pull_from {net x y depth} {
    foreach iterm [$net getITerms] {
        if {![$iterm isOutputSignal]} continue
        set cell [$iterm getInst]
        set master [[$cell getMaster] getName]
        if {[regexp {^sg13g2_s?dfrbpq?_} $master]} {
            $cell setLocation $x $y
            return 1
        }
        if {$depth < 5 && [regexp {^sg13g2_(buf|inv)_} $master]} {
            $cell setLocation $x $y
            foreach input [$cell getITerms] {
                if {[$input isInputSignal] && [$input getNet] ne "NULL"} {
                    return [pull_from [$input getNet] $x $y [expr {$depth + 1}]]
                }
            }
        }
    }
    return 0
}

set moved 0
set pins 0
foreach macro [$block getInsts] {
    if {![string match RM_IHPSG13_* [[$macro getMaster] getName]]} continue
    set box [$macro getBBox]
    set pins_south [expr {[$macro getOrient] eq "R0"}]
    set height [[[ord::get_db] findMaster sg13g2_sdfrbpq_1] getHeight]
    foreach iterm [$macro getITerms] {
        if {![$iterm isInputSignal] || [[$iterm getMTerm] getSigType] eq "CLOCK"} continue
        set net [$iterm getNet]
        if {$net eq "NULL" || [string match *_CLK [[$iterm getMTerm] getName]]} continue
        set pin [$iterm getBBox]
        set x [expr {([$pin xMin] + [$pin xMax]) / 2}]
        set y [expr {$pins_south ? [$box yMin] - $clearance - 2 * $height : [$box yMax] + $clearance + $height}]
        incr pins
        incr moved [pull_from $net $x $y 0]
    }
}
puts "SRAM input registers placed beside their pins: $moved of $pins inputs (the rest are tied)"

source flow/scan_stitch.tcl

# scan_en and the other wide nets get their buffer trees here. The nets
# between pads and ports stay bare: the board's 10 pF lies beyond the pads'
# Liberty limit, and a buffer there would stand outside the pad ring.
foreach bterm [[ord::get_db_block] getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} continue
    [$bterm getNet] setDoNotTouch 1
}
# Every flip-flop has a reset pin, so one without a reset holds it high from
# a tie cell. Tie nets are constant and repair leaves their slew alone, so
# each load gets a tie cell beside it.
repair_tie_fanout -separation 2 sg13g2_tiehi/L_HI
repair_tie_fanout -separation 2 sg13g2_tielo/L_LO

# Timing-driven placement buffered the nets of the reset pins held high into
# trees of buffers and inverter pairs, up to 15 deep, which the ties above
# leave in place: a branch of five SRAM output registers moved beside their
# pins reached 2.94 ns of slew at the sign-off. Every pin behind such a tree
# goes to a tie of its own value, and the tree goes.
proc constant_trees {} {
    set nets {}
    foreach inst [$::block getInsts] {
        if {![regexp {^sg13g2_tie(hi|lo)$} [[$inst getMaster] getName] -> kind]} continue
        foreach iterm [$inst getITerms] {
            if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
                lappend nets [list [$iterm getNet] [expr {$kind eq "hi"}] 0]
            }
        }
    }
    set cells {}
    set loads {}
    for {set index 0} {$index < [llength $nets]} {incr index} {
        lassign [lindex $nets $index] net value depth
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            set inst [$iterm getInst]
            if {![regexp {^sg13g2_(buf|inv)_} [[$inst getMaster] getName] -> kind]} {
                if {$depth > 0} { lappend loads [list $iterm $value] }
                continue
            }
            dict set cells [$inst getName] $inst
            foreach output [$inst getITerms] {
                if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                    lappend nets [list [$output getNet] [expr {$kind eq "inv" ? !$value : $value}] [expr {$depth + 1}]]
                }
            }
        }
    }
    return [list [dict values $cells] $loads]
}
set block [ord::get_db_block]
lassign [constant_trees] cells loads
puts "constant trees: [llength $cells] buffers and inverters, [llength $loads] pins"
# A tie for each load took 4 points of utilization; one tie for the pins of
# one value in each 25 um square keeps its wire short and costs no more area
# than the trees did.
if {[llength $cells]} {
    set bin [expr {round(25.0 * [$block getDbUnitsPerMicron])}]
    set groups {}
    foreach load $loads {
        lassign $load iterm value
        lassign [[$iterm getInst] getLocation] x y
        dict lappend groups [list $value [expr {$x / $bin}] [expr {$y / $bin}]] $iterm
    }
    foreach cell $cells {
        foreach iterm [$cell getITerms] {
            set net [$iterm getNet]
            $iterm disconnect
            if {$net ne "NULL" && ![llength [$net getITerms]] && ![llength [$net getBTerms]]} { odb::dbNet_destroy $net }
        }
        odb::dbInst_destroy $cell
    }
    set count 0
    dict for {key pins} $groups {
        lassign $key value
        set master [expr {$value ? "sg13g2_tiehi" : "sg13g2_tielo"}]
        set tie [odb::dbInst_create $block [[ord::get_db] findMaster $master] constant_tie_[incr count]]
        set sum_x 0
        set sum_y 0
        foreach iterm $pins {
            lassign [[$iterm getInst] getLocation] x y
            incr sum_x $x
            incr sum_y $y
        }
        $tie setLocation [expr {$sum_x / [llength $pins]}] [expr {$sum_y / [llength $pins]}]
        $tie setPlacementStatus PLACED
        set net [odb::dbNet_create $block constant_net_$count]
        [$tie findITerm [expr {$value ? "L_HI" : "L_LO"}]] connect $net
        foreach iterm $pins {
            $iterm disconnect
            $iterm connect $net
        }
    }
    foreach inst [$block getInsts] {
        if {![regexp {^sg13g2_tie(hi|lo)$} [[$inst getMaster] getName]]} continue
        set net [[$inst findITerm [expr {[string match *hi [[$inst getMaster] getName]] ? "L_HI" : "L_LO"}]] getNet]
        if {$net ne "NULL" && ([llength [$net getITerms]] > 1 || [llength [$net getBTerms]])} continue
        foreach iterm [$inst getITerms] { $iterm disconnect }
        if {$net ne "NULL"} { odb::dbNet_destroy $net }
        odb::dbInst_destroy $inst
    }
    puts "constant trees: $count ties in their place"
}
if {[llength [lindex [constant_trees] 0]]} { error "buffers or inverters remain behind tie cells" }

estimate_parasitics -placement
repair_design_all_modes

# setup only: hold waits for the clock tree
repair_timing -setup -setup_margin $::env(SETUP_MARGIN)

detailed_placement
check_placement -verbose
connect_supplies

# placed timing at the slow corner: the functional constraints carry the 5%
# derates and the clocks' uncertainty
estimate_parasitics -placement
report_stage_timing place
report_design_area > $reports/place_area.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/place_limits.txt

write_stage 5_place

# Trial global route of the placed layout, not saved: its overflow decides
# whether the floorplan routes. The clock nets wait for their trees.
source flow/route_settings.tcl
global_route -allow_congestion -skip_large_fanout_nets 200 -congestion_report_file $reports/place_congestion.rpt -verbose
