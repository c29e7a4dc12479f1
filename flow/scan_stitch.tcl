set db [ord::get_db]
set block [ord::get_db_block]
set chains $::env(SCAN_CHAINS)
set groups [tree_groups]

# subtree and edge of every scan flip-flop
set flop_tree {}
set flop_falling {}
for {set tree 0} {$tree < [llength $groups]} {incr tree} {
    foreach {inst inversions} [clock_sinks [subtree_net $tree]] {
        if {![string match sg13g2_sdf* [[$inst getMaster] getName]]} continue
        dict set flop_tree $inst $tree
        dict set flop_falling $inst [expr {$inversions % 2}]
    }
}
set group_flops {}
foreach inst [$block getInsts] {
    if {![string match sg13g2_sdf* [[$inst getMaster] getName]]} continue
    if {![dict exists $flop_tree $inst]} { error "scan flip-flop [$inst getName] is on no subtree" }
    dict lappend group_flops [lindex $groups [dict get $flop_tree $inst]] $inst
}
set total [dict size $flop_tree]

proc centre {inst} {
    set box [$inst getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

# a synchronizer's stage before its last may end no segment: its output
# would then feed a latch or a scan-out gate beside the next stage. Synthesis
# names the last stage by the output (q) and the others stage[]
proc synchronizer_stage {inst} {
    regexp {sync[a-z_]*\.stage\\?\[} [$inst getName]
}

# each chain's share of every group, so that chain lengths differ by one at most
set share {}
set next_chain 0
foreach group {3 2 1 0} {
    set count [llength [dict get $group_flops $group]]
    for {set chain 0} {$chain < $chains} {incr chain} {
        dict set share $group $chain [expr {$count / $chains}]
    }
    for {set extra 0} {$extra < $count % $chains} {incr extra} {
        dict set share $group $next_chain [expr {[dict get $share $group $next_chain] + 1}]
        set next_chain [expr {($next_chain + 1) % $chains}]
    }
}

# order within a chain: groups 3 to 0, each from one vertical slice of the
# core, subtrees in turn, running up and down the slice. The SRAM wrappers'
# falling-edge flip-flops come first in their subtree: each shift pulse's
# rising edge takes their old value before the falling edge launches the new.
proc order_by_y {flops upward} {
    set keyed [lmap inst $flops { list $inst {*}[centre $inst] }]
    set sorted [lsort -integer -index 2 [lsort -integer -index 1 $keyed]]
    if {!$upward} { set sorted [lreverse $sorted] }
    lmap item $sorted { lindex $item 0 }
}

set order {}
foreach group {3 2 1 0} {
    set keyed [lmap inst [dict get $group_flops $group] { list $inst [lindex [centre $inst] 0] }]
    set sorted [lmap item [lsort -integer -index 1 $keyed] { lindex $item 0 }]
    set start 0
    set slices {}
    for {set chain 0} {$chain < $chains} {incr chain} {
        set count [dict get $share $group $chain]
        dict set slices $chain [lrange $sorted $start [expr {$start + $count - 1}]]
        incr start $count
    }

    # A slice whose flip-flops of one subtree are all synchronizer first
    # stages trades one of them for another flip-flop of that subtree from the
    # nearest slice that can spare one, so that its segment can end on it.
    for {set chain 0} {$chain < $chains} {incr chain} {
        set trees {}
        foreach inst [dict get $slices $chain] {
            dict lappend trees [dict get $flop_tree $inst] $inst
        }
        dict for {tree members} $trees {
            if {[lsearch -exact [lmap inst $members { synchronizer_stage $inst }] 0] >= 0} continue
            set traded 0
            for {set step 1} {$step < $chains && !$traded} {incr step} {
                foreach other [list [expr {$chain - $step}] [expr {$chain + $step}]] {
                    if {$other < 0 || $other >= $chains || $traded} continue
                    set candidates [lmap inst [dict get $slices $other] {
                        expr {[dict get $flop_tree $inst] == $tree && ![synchronizer_stage $inst] ? $inst : [continue]}
                    }]
                    if {[llength $candidates] < 2} continue
                    set given [lindex $members 0]
                    set taken [lindex $candidates 0]
                    dict set slices $chain [lreplace [dict get $slices $chain] \
                        [lsearch -exact [dict get $slices $chain] $given] [lsearch -exact [dict get $slices $chain] $given] $taken]
                    dict set slices $other [lreplace [dict get $slices $other] \
                        [lsearch -exact [dict get $slices $other] $taken] [lsearch -exact [dict get $slices $other] $taken] $given]
                    set traded 1
                }
            }
            if {!$traded} { error "segment of subtree $tree holds only synchronizer stages" }
        }
    }

    for {set chain 0} {$chain < $chains} {incr chain} {
        set trees {}
        foreach inst [dict get $slices $chain] {
            dict lappend trees [dict get $flop_tree $inst] $inst
        }
        set upward [expr {$group % 2}]
        foreach tree [lsort -integer [dict keys $trees]] {
            set falling {}
            set rising {}
            foreach inst [dict get $trees $tree] {
                if {[dict get $flop_falling $inst]} { lappend falling $inst } else { lappend rising $inst }
            }
            set segment [concat [order_by_y $falling $upward] [order_by_y $rising $upward]]
            set last [lindex $segment end]
            if {[synchronizer_stage $last]} {
                set swap [lsearch -not -exact [lmap inst $segment { synchronizer_stage $inst }] 1]
                set segment [lreplace [lreplace $segment end end [lindex $segment $swap]] $swap $swap $last]
            }
            dict lappend order $chain {*}$segment
            set upward [expr {!$upward}]
        }
    }
}

proc net_of {iterm name} {
    set net [$iterm getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $::block $name]
        $iterm connect $net
    }
    return $net
}

# A lockup latch on the launching clock stands at every change of subtree or
# group, but not from a falling-edge to a rising-edge flip-flop: there the
# latch would open at the capture edge itself.
set latch_master [$db findMaster $::env(LOCKUP_CELL)]
set tie_master [$db findMaster sg13g2_tiehi]
set map [open $build/chains.txt w]
puts $map "# chain position instance group subtree edge; 'lockup' lines are latches"
set summary {}
set latch_count 0
for {set chain 0} {$chain < $chains} {incr chain} {
    set previous_net [[[$block findInst u_pad_scan_in_$chain] findITerm p2c] getNet]
    set previous ""
    set position 0
    set latches 0
    foreach inst [dict get $order $chain] {
        set tree [dict get $flop_tree $inst]
        set falling [dict get $flop_falling $inst]
        if {$previous ne ""} {
            set previous_tree [dict get $flop_tree $previous]
            set previous_falling [dict get $flop_falling $previous]
            set crossing [expr {$previous_tree != $tree || [lindex $groups $previous_tree] != [lindex $groups $tree]}]
            if {$crossing && !($previous_falling && !$falling)} {
                set name scan_lockup_${chain}_[incr latches]
                set latch [odb::dbInst_create $block $latch_master $name]
                set tie [odb::dbInst_create $block $tie_master ${name}_tie]
                set tie_net [odb::dbNet_create $block ${name}_reset_b]
                [$tie findITerm L_HI] connect $tie_net
                [$latch findITerm RESET_B] connect $tie_net
                [$latch findITerm D] connect $previous_net
                [$latch findITerm GATE_N] connect [[$previous findITerm CLK] getNet]
                set previous_net [odb::dbNet_create $block ${name}_q]
                [$latch findITerm Q] connect $previous_net
                foreach cell [list $latch $tie] {
                    $cell setLocation {*}[lmap value [centre $previous] { expr {$value} }]
                    $cell setPlacementStatus PLACED
                }
                puts $map "$chain - $name lockup - -"
                incr latch_count
            }
        }
        set scan_in [$inst findITerm SCD]
        $scan_in disconnect
        $scan_in connect $previous_net
        puts $map [format "%d %d %s %d %d %s" $chain [incr position] [$inst getName] [lindex $groups $tree] $tree \
            [expr {$falling ? "fall" : "rise"}]]
        set previous $inst
        set previous_net [net_of [$inst findITerm Q] scan_chain_${chain}_$position]
    }
    set tail [[$block findInst u_core.u_scan_out.u_gate_$chain] findITerm B]
    $tail disconnect
    $tail connect $previous_net
    dict set summary $chain [list $position $latches]
}
close $map

# The tie that held SCD low until now goes, with the buffer tree that timing-
# driven placement built on its net, which drives nothing once the chains are
# stitched.
set tie_low [$block findInst scan_tie_low]
set dangling [list $tie_low]
set nets [list [[$tie_low findITerm L_LO] getNet]]
for {set index 0} {$index < [llength $nets]} {incr index} {
    foreach iterm [[lindex $nets $index] getITerms] {
        if {[$iterm isOutputSignal]} continue
        set inst [$iterm getInst]
        if {![regexp {^sg13g2_(buf|inv)_} [[$inst getMaster] getName]]} {
            error "scan_tie_low still drives [$inst getName]"
        }
        lappend dangling $inst
        foreach out [$inst getITerms] {
            if {[$out isOutputSignal] && [$out getNet] ne "NULL"} { lappend nets [$out getNet] }
        }
    }
}
foreach inst $dangling {
    odb::dbInst_destroy $inst
}
foreach net $nets {
    odb::dbNet_destroy $net
}

set out [open $reports/scan_chains.txt w]
puts $out [format "%-6s %8s %8s" chain flops latches]
set lengths {}
dict for {chain figures} $summary {
    puts $out [format "%-6d %8d %8d" $chain {*}$figures]
    lappend lengths [lindex $figures 0]
}
set longest [tcl::mathfunc::max {*}$lengths]
set shortest [tcl::mathfunc::min {*}$lengths]
puts $out [format "%-6s %8d %8d" all $total $latch_count]
puts $out [format "length spread %.2f%%" [expr {100.0 * ($longest - $shortest) / $longest}]]
foreach group {0 1 2 3} {
    set count [llength [dict get $group_flops $group]]
    puts $out [format "group %d %6d flops %5.1f%%" $group $count [expr {100.0 * $count / $total}]]
}
close $out
