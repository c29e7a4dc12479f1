source flow/common.tcl
read_corner_views
read_db $::env(ECO_START)
layout_settings
source $::env(ECO_PATCH)

set db [ord::get_db]
set block [ord::get_db_block]
set prefix $::env(ECO_PREFIX)
set dbu [$block getDbUnitsPerMicron]

proc inst_named {name} {
    set inst [$::block findInst $name]
    if {$inst eq "NULL"} { error "eco: no instance $name in the layout" }
    return $inst
}

proc pin_of {inst pin} {
    set iterm [$inst findITerm $pin]
    if {$iterm eq "NULL"} { error "eco: [$inst getName] has no pin $pin" }
    return $iterm
}

proc new_net {name} {
    set net [odb::dbNet_create $::block $name]
    if {$net eq "NULL"} { error "eco: net $name exists" }
    return $net
}

# Port nets stay as routed: the PHYs' analog ports stand beside their pins
# with a short wire that the extractor needs, and the router would take it off.
set port_nets {}
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} continue
    [$bterm getNet] setSpecial
    lappend port_nets [$bterm getNet]
}

# cells as they stand, to find what the patch changes
set before {}
foreach inst [$block getInsts] {
    dict set before [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation]]
}
set touched {}
proc touch {net} {
    if {$net ne "NULL" && ![$net isSpecial] && [$net getSigType] ni {POWER GROUND}} {
        dict set ::touched [$net getName] 1
    }
}

# The router's own ECO commands, where the flow has them, place and route
# what the patch changes; otherwise the detailed placer and the incremental
# global and detailed routes do.
source flow/route_settings.tcl
set router_hook [expr {[info exists ::env(ECO_HOOK)] ? $::env(ECO_HOOK) : ""}]
if {$router_hook ne ""} {
    source $router_hook
    eco_open
} else {
    remove_fillers
    global_route -start_incremental
}

# removed registers: a scan chain that ran through one now runs past it. The
# next scan input (a flip-flop's SCD, a lockup latch's D or the chain's
# scan-out gate) can stand behind repair buffers, inverter pairs or hold delay
# cells that also drive functional loads, so those are followed.
proc chain_loads {net {inverted 0}} {
    set found {}
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} continue
        set inst [$iterm getInst]
        set master [[$inst getMaster] getName]
        set pin [[$iterm getMTerm] getName]
        if {$pin eq "SCD" || ([string match sg13g2_dllrq* $master] && $pin eq "D")
            || ([string match *u_scan_out.u_gate_* [$inst getName]] && $pin eq "B")} {
            if {$inverted} { error "eco: [$inst getName]/$pin takes the chain inverted" }
            lappend found $iterm
        } elseif {[regexp {^sg13g2_(buf|dlygate)} $master]} {
            set output [[$inst findITerm X] getNet]
            if {$output ne "NULL"} { lappend found {*}[chain_loads $output $inverted] }
        } elseif {[string match sg13g2_inv_* $master]} {
            set output [[$inst findITerm Y] getNet]
            if {$output ne "NULL"} { lappend found {*}[chain_loads $output [expr {!$inverted}]] }
        }
    }
    return $found
}

set removed {}
set removed_outputs {}
foreach name $eco_removed {
    set inst [inst_named $name]
    set q [[pin_of $inst Q] getNet]
    set scan_in [$inst findITerm SCD]
    if {$q ne "NULL"} {
        if {[llength [$q getBTerms]]} { error "eco: $name drives a port" }
        foreach iterm [chain_loads $q] {
            if {$scan_in eq "NULL" || [$scan_in getNet] eq "NULL"} { error "eco: $name is in a chain but has no scan input" }
            touch [$iterm getNet]
            $iterm disconnect
            $iterm connect [$scan_in getNet]
            touch [$scan_in getNet]
            puts "eco: chain past $name to [[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
        }
    }
    foreach iterm [$inst getITerms] {
        touch [$iterm getNet]
    }
    lappend removed $name
    dict set removed_outputs $name $q
    odb::dbInst_destroy $inst
}

# Added registers, as the scan twins of what synthesis chose, go on the clock
# and reset nets of a register that synthesis put on the same nets. The
# layout's trees split such a net into leaves of at most the Liberty fanout
# limit of 8, so the first leaf with room for one more load is taken.
proc net_with_room {siblings} {
    foreach sibling $siblings {
        lassign [split $sibling /] name pin
        set net [[pin_of [inst_named $name] $pin] getNet]
        if {$net eq "NULL"} continue
        set loads 0
        foreach iterm [$net getITerms] {
            if {[$iterm isInputSignal]} { incr loads }
        }
        if {$loads < 8} { return $net }
    }
    error "eco: no net of [lindex $siblings 0] and its [expr {[llength $siblings] - 1}] fellows has room for a load"
}
set added {}
foreach entry $eco_added {
    lassign $entry name cell pins
    set scan_cell [regsub {^sg13g2_(dfrbpq?)_} $cell {sg13g2_s\1_}]
    set master [$db findMaster $scan_cell]
    if {$master eq "NULL"} { error "eco: no cell $scan_cell" }
    # the layout's names escape brackets, as its DEF and netlists write them
    set inst [odb::dbInst_create $block $master [string map {[ \\[ ] \\]} $name]]
    lappend added $inst
    foreach {pin net} $pins {
        if {![dict exists $eco_siblings $name/$pin]} continue
        [pin_of $inst $pin] connect [net_with_room [dict get $eco_siblings $name/$pin]]
    }
}

# nets of the copied logic
set gates {}
set nets {}
set count 0
# A net of the layout with the same logic takes the new loads; of several,
# the first with room for them under the fanout limit of 8.
proc input_loads {net} {
    set loads 0
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} { incr loads }
    }
    return $loads
}

dict for {name source} $eco_nets {
    lassign $source kind inst_name pin loads alternatives
    switch $kind {
        gate {
            dict set nets $name [new_net "${prefix}_n[incr count]"]
        }
        boundary {
            if {![llength $alternatives]} { set alternatives [list $inst_name/$pin] }
            set chosen ""
            foreach alternative $alternatives {
                set iterm [pin_of [inst_named [lindex [split $alternative /] 0]] [lindex [split $alternative /] 1]]
                set net [$iterm getNet]
                if {$net eq "NULL"} {
                    set net [new_net "${prefix}_n[incr count]"]
                    $iterm connect $net
                }
                if {[input_loads $net] + $loads <= 8} {
                    set chosen $net
                    break
                }
            }
            if {$chosen eq ""} {
                # every net of that logic is full: a buffer from the first
                # one takes the new loads
                set first [[pin_of [inst_named $inst_name] $pin] getNet]
                set buffer [odb::dbInst_create $block [$db findMaster sg13g2_buf_1] "${prefix}_b[incr count]"]
                lappend gates $buffer
                set chosen [new_net "${prefix}_n$count"]
                [pin_of $buffer A] connect $first
                [pin_of $buffer X] connect $chosen
                touch $first
                puts "eco: [$first getName] is full, a buffer takes $loads loads"
            }
            dict set nets $name $chosen
        }
        default {
            error "eco: net $name comes from a $kind, which the patch does not handle"
        }
    }
}

# Rewiring: the loads of an old output move to a new one, the scan chain
# aside, or an inverter from the new output drives the net of a removed
# register.
proc is_chain_pin {iterm} {
    set pin [[$iterm getMTerm] getName]
    set master [[[$iterm getInst] getMaster] getName]
    expr {$pin in {SCD SCE} || ([string match sg13g2_dllrq* $master] && $pin eq "D")}
}

set count 0
foreach rewire $eco_rewires {
    lassign $rewire source_inst source_pin target_inst target_pin invert
    if {[dict exists $removed_outputs $source_inst]} {
        set net [dict get $removed_outputs $source_inst]
    } else {
        set net [[pin_of [inst_named $source_inst] $source_pin] getNet]
    }
    if {$net eq "NULL"} { error "eco: $source_inst/$source_pin drives nothing" }
    set target_pin_term [pin_of [inst_named $target_inst] $target_pin]
    set target [$target_pin_term getNet]
    if {$target eq "NULL"} {
        set target [new_net "${prefix}_w[incr count]"]
        $target_pin_term connect $target
    }
    if {$invert} {
        if {![dict exists $removed_outputs $source_inst]} { error "eco: $source_inst still drives its net" }
        set inverter [odb::dbInst_create $block [$db findMaster sg13g2_inv_1] "${prefix}_r[incr count]"]
        lappend gates $inverter
        [pin_of $inverter A] connect $target
        [pin_of $inverter Y] connect $net
        puts "eco: [$net getName] from the complement of $target_inst/$target_pin"
    } else {
        set moved 0
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal] || [is_chain_pin $iterm]} continue
            $iterm disconnect
            $iterm connect $target
            incr moved
        }
        puts "eco: $moved loads of $source_inst/$source_pin to $target_inst/$target_pin"
    }
    touch $net
    touch $target
}

# copied gates
set count 0
foreach entry $eco_gates {
    lassign $entry name cell pins
    set master [$db findMaster $cell]
    if {$master eq "NULL"} { error "eco: no cell $cell" }
    set inst [odb::dbInst_create $block $master "${prefix}_g[incr count]"]
    lappend gates $inst
    foreach {pin net} $pins {
        [pin_of $inst $pin] connect [dict get $nets $net]
    }
}

# endpoints onto the new logic
dict for {endpoint net} $eco_endpoints {
    lassign [split $endpoint /] name pin
    if {$name eq "port"} { error "eco: port $pin changed, which the patch does not handle" }
    set iterm [pin_of [inst_named $name] $pin]
    touch [$iterm getNet]
    if {[$iterm getNet] ne "NULL"} { $iterm disconnect }
    $iterm connect [dict get $nets $net]
}

# An added flip-flop joins the chain of the register whose clock net it
# shares, right after it, so that it stays in that register's clock subtree
# and shift group.
set chain_after {}
foreach inst $added {
    set clock [[pin_of $inst CLK] getNet]
    set sibling ""
    foreach iterm [$clock getITerms] {
        set other [$iterm getInst]
        if {$other ne $inst && [$other findITerm SCE] ne "NULL" && [lsearch $added $other] < 0} {
            set sibling $other
            break
        }
    }
    if {$sibling eq ""} { error "eco: no scan flip-flop shares the clock of [$inst getName]" }
    set sibling_q [[pin_of $sibling Q] getNet]
    set q [[pin_of $inst Q] getNet]
    if {$q eq "NULL"} {
        set q [new_net "${prefix}_q[llength $gates]_[lsearch $added $inst]"]
        [pin_of $inst Q] connect $q
    }
    foreach iterm [chain_loads $sibling_q] {
        touch [$iterm getNet]
        $iterm disconnect
        $iterm connect $q
    }
    [pin_of $inst SCD] connect $sibling_q
    [pin_of $inst SCE] connect [[pin_of $sibling SCE] getNet]
    touch $sibling_q
    touch $q
    dict lappend chain_after [$sibling getName] [$inst getName]
    puts "eco: [$inst getName] in the chain after [$sibling getName]"
}

# logic left without loads goes, a level at a time
proc dead_gates {} {
    set dead {}
    foreach inst [$::block getInsts] {
        set master [$inst getMaster]
        if {![$master isCore] || [$inst isDoNotTouch]} continue
        if {[regexp {^sg13g2_(s?dfrbp|dllrq|dlhq|slgcp|lgcp|antenna|fill|decap|tap)} [$master getName]]} continue
        set outputs [lmap iterm [$inst getITerms] { if {[$iterm isOutputSignal]} { set iterm } else continue }]
        if {![llength $outputs]} continue
        set used 0
        foreach iterm $outputs {
            set net [$iterm getNet]
            if {$net eq "NULL"} continue
            if {[llength [$net getBTerms]]} { set used 1 }
            foreach load [$net getITerms] {
                if {$load ne $iterm && ![string match sg13g2_antenna* [[[$load getInst] getMaster] getName]]} { set used 1 }
            }
        }
        if {!$used} { lappend dead $inst }
    }
    return $dead
}

set swept 0
set slots {}
while {[llength [set dead [dead_gates]]]} {
    foreach inst $dead {
        if {[$inst isPlaced]} {
            dict lappend slots [[$inst getMaster] getName] [list {*}[$inst getLocation] [$inst getOrient]]
        }
        foreach iterm [$inst getITerms] {
            if {![$iterm isOutputSignal]} { touch [$iterm getNet] }
        }
        foreach iterm [$inst getITerms] {
            if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} continue
            set net [$iterm getNet]
            set diodes [lmap load [$net getITerms] { if {$load ne $iterm} { $load getInst } else continue }]
            foreach diode $diodes {
                lappend removed [$diode getName]
                odb::dbInst_destroy $diode
            }
            dict unset touched [$net getName]
            odb::dbNet_destroy $net
        }
        lappend removed [$inst getName]
        odb::dbInst_destroy $inst
        incr swept
    }
}
puts "eco: [llength $eco_removed] registers removed, $swept gates swept, [llength $added] registers and [llength $gates] gates added"

# every net that lost or changed a pin, and every net on a new cell, is
# routed again; the old wires go before the placement, so that the detailed
# placer finds the sites under them free
foreach inst [concat $added $gates] {
    foreach iterm [$inst getITerms] {
        touch [$iterm getNet]
    }
}
set rerouted 0
foreach name [dict keys $touched] {
    set net [$block findNet $name]
    if {$net eq "NULL"} continue
    set wire [$net getWire]
    if {$wire ne "NULL" && $router_hook eq ""} { odb::dbWire_destroy $wire }
    incr rerouted
}
puts "eco: $rerouted nets to route again"

# A new gate takes the place of a swept gate of its kind, the one nearest to
# the mean of the placed pins it connects to if it lies within reach, so that
# it lands on sites that are free and among wires that served the same logic. Registers and gates
# without such a place start at that mean, and the detailed placer
# legalizes them with every other cell locked.
proc pin_mean {inst placed} {
    set sum_x 0
    set sum_y 0
    set pins 0
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] in {POWER GROUND CLOCK}} continue
        foreach other [$net getITerms] {
            set other_inst [$other getInst]
            if {$other_inst eq $inst} continue
            if {![$other_inst isPlaced] && ![dict exists $placed $other_inst]} continue
            set box [$other_inst getBBox]
            incr sum_x [expr {([$box xMin] + [$box xMax]) / 2}]
            incr sum_y [expr {([$box yMin] + [$box yMax]) / 2}]
            incr pins
        }
    }
    if {$pins == 0} { return {} }
    return [list [expr {$sum_x / $pins}] [expr {$sum_y / $pins}]]
}

set placed {}
set in_slots 0
foreach pass {1 2 3 4} {
    foreach inst [concat $added $gates] {
        if {[dict exists $placed $inst]} continue
        set mean [pin_mean $inst $placed]
        if {![llength $mean]} continue
        lassign $mean x y
        set kind [[$inst getMaster] getName]
        set best -1
        if {[dict exists $slots $kind]} {
            set index 0
            set best_distance 0
            foreach slot [dict get $slots $kind] {
                set distance [expr {abs([lindex $slot 0] - $x) + abs([lindex $slot 1] - $y)}]
                if {$best < 0 || $distance < $best_distance} {
                    set best $index
                    set best_distance $distance
                }
                incr index
            }
        }
        if {$best >= 0 && $best_distance <= $::env(ECO_SLOT_REACH) * $dbu} {
            lassign [lindex [dict get $slots $kind] $best] x y orient
            dict set slots $kind [lreplace [dict get $slots $kind] $best $best]
            $inst setOrient $orient
            incr in_slots
        }
        $inst setLocation $x $y
        $inst setPlacementStatus PLACED
        dict set placed $inst 1
    }
}
foreach inst [concat $added $gates] {
    if {![dict exists $placed $inst]} { error "eco: [$inst getName] connects to nothing placed" }
}
puts "eco: $in_slots of [llength [concat $added $gates]] new cells on the places of swept gates"

# Once placed, each added flip-flop takes, of the clock leaves and reset nets that
# would serve it, the one whose driver stands nearest, so that its wires stay
# short (a far reset net came out over its capacitance limit).
proc distance_to {inst net} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} { return 1e12 }
    lassign [[$driver getInst] getLocation] x y
    lassign [$inst getLocation] x0 y0
    expr {abs($x - $x0) + abs($y - $y0)}
}

proc nearest_leaves {} {
  foreach entry $::eco_added {
    lassign $entry name cell pins
    set inst [inst_named $name]
    foreach {pin net} $pins {
        if {![dict exists $::eco_siblings $name/$pin]} continue
        set iterm [pin_of $inst $pin]
        set best [$iterm getNet]
        set best_distance [distance_to $inst $best]
        foreach sibling [dict get $::eco_siblings $name/$pin] {
            lassign [split $sibling /] other other_pin
            set candidate [[pin_of [inst_named $other] $other_pin] getNet]
            if {$candidate eq "NULL" || $candidate eq $best || [input_loads $candidate] >= 8} continue
            set distance [distance_to $inst $candidate]
            if {$distance < $best_distance} {
                set best $candidate
                set best_distance $distance
            }
        }
        if {$best ne [$iterm getNet]} {
            set previous [$iterm getNet]
            $iterm disconnect
            $iterm connect $best
            foreach changed [list $previous $best] {
                touch $changed
                if {$::router_hook eq "" && [$changed getWire] ne "NULL"} { odb::dbWire_destroy [$changed getWire] }
            }
            puts "eco: $name/$pin on [$best getName]"
        }
    }
  }
}

if {$router_hook ne ""} {
    nearest_leaves
    eco_place_and_route
} else {
    set locked {}
    foreach inst [$block getInsts] {
        if {[dict exists $placed $inst]} continue
        if {[$inst getPlacementStatus] eq "PLACED"} {
            $inst setPlacementStatus LOCKED
            lappend locked $inst
        }
    }
    detailed_placement
    foreach inst $locked {
        $inst setPlacementStatus PLACED
    }
    check_placement -verbose
    nearest_leaves
    write_db $build/$::env(ECO_OUT)_placed.odb
    global_route -end_incremental

    filler_placement $::env(FILL_CELLS)
    connect_supplies
    detailed_route -output_drc $reports/eco1_patch_drc.rpt -droute_time_limit $::env(ROUTE_TIME_LIMIT) \
        -bottom_routing_layer [lindex [split $::env(ROUTE_LAYERS) -] 0] -top_routing_layer [lindex [split $::env(ROUTE_LAYERS) -] 1]
}

foreach net $port_nets {
    $net clearSpecial
}

# the patch's own figures, for the run record and the sign-off's goals
set out [open $reports/eco1_patch.txt w]
puts $out "registers removed [llength $eco_removed]"
puts $out "gates swept $swept"
puts $out "registers added [llength $added]"
puts $out "gates added [llength $gates]"
puts $out "endpoints changed [dict size $eco_endpoints]"
puts $out "nets routed again $rerouted"
puts $out "removed: [lsort $removed]"
close $out

# The release's stitched order with the patch's changes, which the chain map
# of the ECO's layout is held to. A flip-flop added after a register that
# already had one added after it stands between the two.
set release_map [open [file join [file dirname $::env(ECO_START)] chains.txt]]
set map [open $build/chains.txt w]
set position {}
while {[gets $release_map line] >= 0} {
    set fields [regexp -all -inline {\S+} $line]
    if {[string match #* $line] || [lindex $fields 1] eq "-"} {
        puts $map $line
        continue
    }
    lassign $fields chain number name group tree edge
    # the map writes the layout's escaped names, the patch the netlist's
    if {[string map {\\ {}} $name] in $eco_removed} continue
    foreach flop [concat [list $name] [lreverse [expr {[dict exists $chain_after $name] ? [dict get $chain_after $name] : {}}]]] {
        dict incr position $chain
        puts $map [format "%d %d %s %d %d %s" $chain [dict get $position $chain] $flop $group $tree $edge]
    }
}
close $release_map
close $map

write_stage $::env(ECO_OUT)

check_antennas -report_file $reports/eco1_patch_antennas.txt
