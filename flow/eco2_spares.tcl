source flow/common.tcl
read_corner_views
read_db $::env(ECO_START)
layout_settings
source flow/route_settings.tcl

set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set tech [$db getTech]

# The router's own ECO session, where the flow has one, follows the edits
# below; otherwise the incremental global and detailed routes do.
set router_hook [expr {[info exists ::env(ECO_HOOK)] ? $::env(ECO_HOOK) : ""}]
if {$router_hook ne ""} {
    source $router_hook
    eco_open
} else {
    global_route -start_incremental
}

# port nets stay as routed (see flow/eco1_patch.tcl)
set port_nets {}
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} continue
    [$bterm getNet] setSpecial
    lappend port_nets [$bterm getNet]
}

# every cell of release 1.1 is locked; fill goes
set locked {}
foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] ne "PLACED"} continue
    $inst setPlacementStatus LOCKED
    lappend locked $inst
}
remove_fillers
puts "eco2: [llength $locked] cells locked, fill removed"

proc um {value} {
    return [expr {round($value * $::dbu)}]
}

# rows, the SRAMs and the hard blockages beside them
set site_width 0
set row_height 0
set rows {}
foreach row [lsort -command {apply {{a b} {expr {[[$a getBBox] yMin] - [[$b getBBox] yMin]}}}} [$block getRows]] {
    set box [$row getBBox]
    set site_width [[$row getSite] getWidth]
    set row_height [[$row getSite] getHeight]
    lappend rows [list [$box xMin] [$box yMin] [$box xMax] [$row getOrient]]
}
set keepouts {}
foreach blockage [$block getBlockages] {
    set box [$blockage getBBox]
    lappend keepouts [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getType] ne "BLOCK"} continue
    set box [$inst getBBox]
    lappend keepouts [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}

# free runs of sites of each row, on the row's site grid
set occupied {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isCore] || ![$inst isPlaced]} continue
    set box [$inst getBBox]
    for {set y [$box yMin]} {$y < [$box yMax]} {incr y $row_height} {
        dict lappend occupied $y [list [$box xMin] [$box xMax]]
    }
}
set free {}
set free_sites 0
foreach row $rows {
    lassign $row x0 y0 x1
    set spans [expr {[dict exists $occupied $y0] ? [dict get $occupied $y0] : {}}]
    foreach box $keepouts {
        lassign $box kx0 ky0 kx1 ky1
        if {$ky0 < $y0 + $row_height && $ky1 > $y0} { lappend spans [list $kx0 $kx1] }
    }
    lappend spans [list $x1 $x1]
    set runs {}
    set x $x0
    foreach span [lsort -integer -index 0 $spans] {
        lassign $span start end
        set start [expr {min($start, $x1)}]
        if {$start > $x} {
            set first [expr {$x0 + (($x - $x0 + $site_width - 1) / $site_width) * $site_width}]
            set last [expr {$x0 + (($start - $x0) / $site_width) * $site_width}]
            if {$last > $first} {
                lappend runs [list $first $last]
                incr free_sites [expr {($last - $first) / $site_width}]
            }
        }
        set x [expr {max($x, $end)}]
    }
    lappend free $runs
}
puts "eco2: $free_sites free sites in [llength $rows] rows"

# The free site nearest to (x, y) that a cell of the given width fits, within
# a window of rows; the run it takes is split.
proc take_site {x y width} {
    set best {}
    set best_cost 0
    set index 0
    foreach row $::rows runs $::free {
        lassign $row x0 y0 x1
        set dy [expr {abs($y0 + $::row_height / 2 - $y)}]
        if {$dy > 160 * $::dbu} {
            incr index
            continue
        }
        set run_index 0
        foreach run $runs {
            lassign $run first last
            if {$last - $first >= $width} {
                set at [expr {min(max($x - $width / 2, $first), $last - $width)}]
                set at [expr {$first + (($at - $first) / $::site_width) * $::site_width}]
                set cost [expr {abs($at + $width / 2 - $x) + $dy}]
                if {$best eq "" || $cost < $best_cost} {
                    set best [list $index $run_index $at]
                    set best_cost $cost
                }
            }
            incr run_index
        }
        incr index
    }
    if {$best eq ""} { error "eco2: no free sites near [expr {$x / $::dbu}] [expr {$y / $::dbu}] um" }
    lassign $best index run_index at
    lassign [lindex $::free $index $run_index] first last
    set pieces {}
    if {$at > $first} { lappend pieces [list $first $at] }
    if {$last > $at + $width} { lappend pieces [list [expr {$at + $width}] $last] }
    lset ::free $index [lreplace [lindex $::free $index] $run_index $run_index {*}$pieces]
    lassign [lindex $::rows $index] x0 y0 x1 orient
    return [list $at $y0 $orient]
}

# the nearest free standard-cell point, for a group's place
proc snap {x y} {
    set best {}
    set best_distance 0
    foreach row $::rows runs $::free {
        set y_row [expr {[lindex $row 1] + $::row_height / 2}]
        set dy [expr {abs($y_row - $y)}]
        if {$best ne "" && $dy >= $best_distance} continue
        foreach run $runs {
            lassign $run first last
            if {$last - $first < $::env(SPARE_SNAP_SITES) * $::site_width} continue
            set x_run [expr {min(max($x, $first), $last)}]
            set distance [expr {abs($x_run - $x) + $dy}]
            if {$best eq "" || $distance < $best_distance} {
                set best [list $x_run $y_row]
                set best_distance $distance
            }
        }
    }
    return $best
}

# standard cells of the release, whose distance to a group is held
set cells {}
foreach inst $locked {
    set master [$inst getMaster]
    if {[$master getType] ne "CORE"} continue
    set box [$inst getBBox]
    lappend cells [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

# Groups stand on a diagonal lattice (a checkerboard of SPARE_PITCH squares
# from SPARE_ORIGIN), on which every point of the plane lies within
# SPARE_PITCH (Manhattan) of a lattice point. Each point moves to the nearest
# free run of SPARE_SNAP_SITES sites, room for the group's flip-flop beside
# it; points that land within SPARE_PITCH of another are dropped. Where a
# cell stays farther than SPARE_REACH less SPARE_MARGIN, a group is added at
# that cell.
set pitch [um $::env(SPARE_PITCH)]
set reach [um $::env(SPARE_REACH)]
lassign $::env(SPARE_ORIGIN) origin_x origin_y
set core [$block getCoreArea]
set targets {}
set j 0
for {set y [expr {[$core yMin] + [um $origin_y]}]} {$y < [$core yMax] + $pitch} {incr y $pitch} {
    set i 0
    for {set x [expr {[$core xMin] + [um $origin_x]}]} {$x < [$core xMax] + $pitch} {incr x $pitch} {
        if {($i + $j) % 2 == 0} {
            set point [snap $x $y]
            set near 0
            foreach target $targets {
                if {abs([lindex $target 0] - [lindex $point 0]) + abs([lindex $target 1] - [lindex $point 1]) < $pitch} { set near 1 }
            }
            if {$point ne "" && !$near} { lappend targets $point }
        }
        incr i
    }
    incr j
}
set lattice [llength $targets]

set nearest {}
foreach {x y} $cells { lappend nearest 1e12 }
proc cover {target} {
    lassign $target tx ty
    set index 0
    foreach {x y} $::cells {
        set distance [expr {abs($x - $tx) + abs($y - $ty)}]
        if {$distance < [lindex $::nearest $index]} { lset ::nearest $index $distance }
        incr index
    }
}
foreach target $targets { cover $target }
while 1 {
    set worst 0
    set worst_index 0
    set index 0
    foreach distance $nearest {
        if {$distance > $worst} {
            set worst $distance
            set worst_index $index
        }
        incr index
    }
    if {$worst <= $reach - [um $::env(SPARE_MARGIN)]} break
    set point [snap [lindex $cells [expr {2 * $worst_index}]] [lindex $cells [expr {2 * $worst_index + 1}]]]
    lappend targets $point
    cover $point

    # a cell whose nearest free run lies beyond the margin is held to the
    # reach alone
    set distance [lindex $nearest $worst_index]
    if {$distance > $reach - [um $::env(SPARE_MARGIN)]} {
        if {$distance > $reach} { error "eco2: no free run within reach of a cell at $point" }
        lset nearest $worst_index 0
    }
}
puts "eco2: [llength $targets] groups, $lattice on the lattice and [expr {[llength $targets] - $lattice}] added for reach"

# the spare mix of each group: kind, cell, count (doc/floorplan.rst, Spare cells)
set mix $::env(SPARE_MIX)
set tie_master [$db findMaster $::env(SPARE_TIE)]
set tie_loads $::env(SPARE_TIE_LOADS)
if {$tie_master eq "NULL"} { error "eco2: no tie cell $::env(SPARE_TIE)" }

proc tie_output {master} {
    foreach mterm [$master getMTerms] {
        if {[$mterm getIoType] eq "OUTPUT"} { return [$mterm getName] }
    }
    error "eco2: [$master getName] has no output"
}
set tie_pin [tie_output $tie_master]

# Each group's cells take the free sites nearest its point, widest first.
set spares {}
set ties {}
set group 0
foreach target $targets {
    set prefix [format "spare_g%03d" $group]
    lassign $target x y
    set inputs {}
    set members {}
    foreach {kind cell count} $mix {
        set master [$db findMaster $cell]
        if {$master eq "NULL"} { error "eco2: no cell $cell" }
        for {set k 0} {$k < $count} {incr k} {
            set inst [odb::dbInst_create $block $master ${prefix}_${kind}_$k]
            lappend members $inst
            foreach mterm [$master getMTerms] {
                if {[$mterm getSigType] in {POWER GROUND}} continue
                if {[$mterm getIoType] eq "INPUT"} { lappend inputs [$inst findITerm [$mterm getName]] }
            }
        }
    }

    # every spare input on a tie cell of the group, at most tie_loads to each
    set count 0
    for {set first 0} {$first < [llength $inputs]} {incr first $tie_loads} {
        set tie [odb::dbInst_create $block $tie_master ${prefix}_tielo_$count]
        set net [odb::dbNet_create $block ${prefix}_tie_$count]
        [$tie findITerm $tie_pin] connect $net
        foreach iterm [lrange $inputs $first [expr {$first + $tie_loads - 1}]] {
            $iterm connect $net
        }
        $net setDoNotTouch 1
        lappend members $tie
        lappend ties $tie
        incr count
    }
    foreach inst [lsort -command {apply {{a b} {expr {[[$b getMaster] getWidth] - [[$a getMaster] getWidth]}}}} $members] {
        lassign [take_site $x $y [[$inst getMaster] getWidth]] at y_row orient
        $inst setOrient $orient
        $inst setLocation $at $y_row
        $inst setPlacementStatus LOCKED
        $inst setDoNotTouch 1
        lappend spares $inst
    }
    incr group
}
puts "eco2: [llength $spares] spare and tie cells in $group groups"
check_placement -verbose

# Reach is measured to the nearest edge of a group's gates and tie cells. A
# flip-flop needs a free run of 29 sites, which the dense bands seldom have
# beside the gates, so it stands at the nearest such run and its distance
# from its group is reported.
set boxes {}
foreach inst $spares {
    if {[string match *_dfrbp_* [$inst getName]]} continue
    regexp {^spare_g(\d+)_} [$inst getName] -> number
    set box [$inst getBBox]
    if {![dict exists $boxes $number]} {
        dict set boxes $number [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    } else {
        lassign [dict get $boxes $number] x0 y0 x1 y1
        dict set boxes $number [list [expr {min($x0, [$box xMin])}] [expr {min($y0, [$box yMin])}] \
            [expr {max($x1, [$box xMax])}] [expr {max($y1, [$box yMax])}]]
    }
}
proc box_distance {box x y} {
    lassign $box x0 y0 x1 y1
    expr {max($x0 - $x, 0, $x - $x1) + max($y0 - $y, 0, $y - $y1)}
}
set nearest {}
foreach {x y} $cells { lappend nearest 1e12 }
set gate_spread 0
dict for {number box} $boxes {
    lassign $box x0 y0 x1 y1
    set gate_spread [expr {max($gate_spread, $x1 - $x0 + $y1 - $y0)}]
    set index 0
    foreach {x y} $cells {
        set distance [box_distance $box $x $y]
        if {$distance < [lindex $nearest $index]} { lset nearest $index $distance }
        incr index
    }
}
set flop_distance 0
foreach inst $spares {
    if {![string match *_dfrbp_* [$inst getName]]} continue
    regexp {^spare_g(\d+)_} [$inst getName] -> number
    set box [$inst getBBox]
    set flop_distance [expr {max($flop_distance, [box_distance [dict get $boxes $number] \
        [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]])}]
}
set worst [tcl::mathfunc::max {*}$nearest]
puts [format "eco2: farthest standard cell %.1f um from a group (limit %.1f); gates of a group within %.1f um (half perimeter), flip-flops at most %.1f um from their group" \
    [expr {double($worst) / $dbu}] [expr {double($reach) / $dbu}] [expr {double($gate_spread) / $dbu}] [expr {double($flop_distance) / $dbu}]]
if {$worst > $reach} { error "eco2: a standard cell is beyond the reach of every spare group" }

# Decap cells take every free run that they fit, the widest first, before the
# fill. A decap cell's Metal1 covers most of its sites, so the stretches that
# routed Metal1 of release 1.1 crosses (scripts/metal1_blockage) are left to
# fill, and the route has little to mend. A run narrower than the smallest
# decap is left to fill too.
set decaps {}
foreach cell $::env(DECAP_CELLS) {
    set master [$db findMaster $cell]
    if {$master eq "NULL"} { error "eco2: no cell $cell" }
    lappend decaps $master
}
set decaps [lsort -command {apply {{a b} {expr {[$b getWidth] - [$a getWidth]}}}} $decaps]
set smallest [[lindex $decaps end] getWidth]

set metal1 {}
set blockage [open $::env(ECO2_METAL1_BLOCKAGE)]
while {[gets $blockage line] >= 0} {
    if {[string match #* $line]} continue
    dict set metal1 [lindex $line 0] [lrange $line 1 end]
}
close $blockage
if {![dict size $metal1]} { error "eco2: no rows in $::env(ECO2_METAL1_BLOCKAGE)" }

# the pieces of a run between the Metal1 stretches of its row, on the site grid
proc pieces {x0 y first last} {
    set result {}
    set at $first
    if {[dict exists $::metal1 $y]} {
        foreach {start end} [dict get $::metal1 $y] {
            if {$end <= $at || $start >= $last} continue
            if {$start > $at} { lappend result $at [expr {$x0 + (($start - $x0) / $::site_width) * $::site_width}] }
            set at [expr {max($at, $x0 + (($end - $x0 + $::site_width - 1) / $::site_width) * $::site_width)}]
        }
    }
    if {$last > $at} { lappend result $at $last }
    return $result
}

set decap_count 0
set decap_area 0
set narrow_sites 0
set narrow_runs 0
set left_sites 0
set metal1_sites 0
foreach row $rows runs $free {
    lassign $row x0 y0 x1 orient
    foreach run $runs {
        lassign $run first last
        if {$last - $first < $smallest} {
            incr narrow_runs
            incr narrow_sites [expr {($last - $first) / $site_width}]
            continue
        }
        set placed_sites 0
        foreach {start end} [pieces $x0 $y0 $first $last] {
            if {$end <= $start} continue
            set at $start
            foreach master $decaps {
                while {$at + [$master getWidth] <= $end} {
                    set inst [odb::dbInst_create $block $master DECAP_[incr decap_count]]
                    $inst setOrient $orient
                    $inst setLocation $at $y0
                    $inst setPlacementStatus LOCKED
                    incr at [$master getWidth]
                    set decap_area [expr {$decap_area + [$master getWidth] * double($row_height)}]
                }
            }
            incr left_sites [expr {($end - $at) / $site_width}]
            incr placed_sites [expr {($end - $start) / $site_width}]
        }
        incr metal1_sites [expr {($last - $first) / $site_width - $placed_sites}]
    }
}
check_placement -verbose
write_stage eco2_place
set decap_area [expr {$decap_area / $dbu / $dbu}]
puts [format "eco2: %d decap cells, %.0f um2; %d runs of %d sites too narrow for a decap cell, %d sites under routed Metal1, %d sites left beside decap cells" \
    $decap_count $decap_area $narrow_runs $narrow_sites $metal1_sites $left_sites]

# the tie nets and the wires that the new cells disturb, routed again
connect_supplies
if {$router_hook ne ""} {
    eco_route
} else {
    global_route -end_incremental
    detailed_route -output_drc $reports/eco_rules_drc.rpt -droute_time_limit $::env(ROUTE_TIME_LIMIT) \
        -bottom_routing_layer [lindex [split $::env(ROUTE_LAYERS) -] 0] -top_routing_layer [lindex [split $::env(ROUTE_LAYERS) -] 1]
}
filler_placement $::env(FILL_CELLS)
connect_supplies

foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "LOCKED"} { $inst setPlacementStatus PLACED }
}
foreach net $port_nets {
    $net clearSpecial
}

set spare_area 0
foreach inst $spares {
    set master [$inst getMaster]
    set spare_area [expr {$spare_area + [$master getWidth] * double([$master getHeight])}]
}
set out [open $reports/eco2_spares.txt w]
puts $out "groups $group"
puts $out "groups on the lattice $lattice"
puts $out "spare and tie cells [llength $spares]"
puts $out "tie cells [llength $ties]"
puts $out [format "spare area um2 %.1f" [expr {$spare_area / $dbu / $dbu}]]
puts $out [format "farthest cell um %.1f" [expr {double($worst) / $dbu}]]
puts $out [format "gate half perimeter um %.1f" [expr {double($gate_spread) / $dbu}]]
puts $out [format "farthest flip-flop um %.1f" [expr {double($flop_distance) / $dbu}]]
puts $out "decap cells $decap_count"
puts $out [format "decap area um2 %.1f" $decap_area]
puts $out "narrow runs $narrow_runs"
puts $out "narrow sites $narrow_sites"
puts $out "sites under routed metal1 $metal1_sites"
puts $out "sites left beside decap cells $left_sites"
close $out

write_stage $::env(ECO_OUT)

check_antennas -report_file $reports/eco2_antennas.txt
extract_parasitics -ext_model_file $::env(RCX_RULES) -allow_connection_faults
write_spef $build/$::env(ECO_OUT).spef
