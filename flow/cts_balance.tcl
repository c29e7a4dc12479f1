source flow/common.tcl
read_views
read_db $build/6_cts_tree.odb
layout_settings
set block [ord::get_db_block]
set groups [tree_groups]

# The tree builder balances each subtree below its root mux, but not the
# subtrees against each other: their latest registers came out up to 0.35 ns
# apart in the functional mode and 1.0 ns within a shift group. Delay cells
# ahead of each mux input even them out, on input A0 for the functional
# clock and on A1 for the shift-group clock.
set ::clock_tree_built 1
read_sdc $::env(FUNC_SDC)
set_propagated_clock [all_clocks]

proc mux_of {tree} {
    return [$::block findInst "u_core.u_clock_reset.subtree\[$tree\].u_mux.u_mux"]
}

proc pin_of {inst pin} {
    return [get_pins "[string map {\\ {}} [$inst getName]]/$pin"]
}

proc arrival {pin} {
    set rise [get_property $pin arrival_max_rise]
    set fall [get_property $pin arrival_max_fall]
    return [expr {min($rise, $fall)}]
}

# latest clock arrival at the registers of a subtree, less its mux output's
proc tree_depth {tree} {
    set mux [mux_of $tree]
    set latest 0.0
    foreach {inst inversions} [clock_sinks [[$mux findITerm X] getNet]] {
        foreach iterm [$inst getITerms] {
            if {[[$iterm getMTerm] getName] in {CLK GATE GATE_N}} {
                set latest [expr {max($latest, [arrival [pin_of $inst [[$iterm getMTerm] getName]]])}]
            }
        }
    }
    return [expr {$latest - [arrival [pin_of $mux X]]}]
}

# Delay cells before one mux input until its arrival has grown by the given
# time: each new cell starts as the slowest kind and steps down to a faster
# one while it overshoots. The cells join the root box's group.
proc pad_input {tree input delay} {
    set mux [mux_of $tree]
    set load "[string map {\\ {}} [$mux getName]]/$input"
    set start [arrival [pin_of $mux $input]]
    set cells 0
    while {[arrival [pin_of $mux $input]] - $start < $delay - $::env(CTS_PAD_STEP) / 2.0 && $cells < 40} {
        set buffer [insert_buffer -buffer_cell [lindex $::env(CTS_PAD_CELLS) 0] -load_pins [list $load] \
            -buffer_name clock_pad_${tree}_$input -net_name clock_pad_${tree}_$input]
        set inst [$::block findInst [get_full_name $buffer]]
        [$::block findGroup clock_roots] addInst $inst
        incr cells
        estimate_parasitics -placement
        foreach master [lrange $::env(CTS_PAD_CELLS) 1 end] {
            if {[arrival [pin_of $mux $input]] - $start <= $delay + $::env(CTS_PAD_STEP) / 2.0} break
            $inst swapMaster [[ord::get_db] findMaster $master]
            estimate_parasitics -placement
        }
    }
    return [list $cells [expr {[arrival [pin_of $mux $input]] - $start}]]
}

estimate_parasitics -placement
set out [open $reports/cts_balance.txt w]
puts $out [format "%-8s %-6s %-9s %10s %10s %10s %8s" subtree group clock depth_ns latest_ns pad_ns cells]

# functional mode: every subtree of a clock ends as late as the latest
set depth {}
set latest {}
set clock_of {}
for {set tree 0} {$tree < [llength $groups]} {incr tree} {
    set mux [mux_of $tree]
    dict set clock_of $tree [get_name [get_property [pin_of $mux A0] clocks]]
    dict set depth $tree [tree_depth $tree]
    dict set latest $tree [expr {[arrival [pin_of $mux X]] + [dict get $depth $tree]}]
}
set target {}
dict for {tree clock} $clock_of {
    set value [dict get $latest $tree]
    if {![dict exists $target $clock] || $value > [dict get $target $clock]} { dict set target $clock $value }
}
dict for {tree clock} $clock_of {
    set pad [expr {[dict get $target $clock] - [dict get $latest $tree]}]
    lassign [pad_input $tree A0 $pad] cells added
    puts $out [format "%-8d %-6s %-9s %10.3f %10.3f %10.3f %8d" $tree [lindex $groups $tree] $clock \
        [dict get $depth $tree] [dict get $latest $tree] $added $cells]
}

# shift mode: within each group every subtree ends as late as the latest;
# the group gates' clock reaches input A1 once test_mode and test_clk are free
unset_case_analysis [get_ports test_mode]
unset_case_analysis [get_ports test_clk]
create_clock -name clk_test -period 20.0 [get_ports test_clk]
set_propagated_clock [get_clocks clk_test]
estimate_parasitics -placement
set shift_latest {}
set group_target {}
for {set tree 0} {$tree < [llength $groups]} {incr tree} {
    set value [expr {[arrival [pin_of [mux_of $tree] A1]] + [dict get $depth $tree]}]
    dict set shift_latest $tree $value
    set group [lindex $groups $tree]
    if {![dict exists $group_target $group] || $value > [dict get $group_target $group]} {
        dict set group_target $group $value
    }
}
for {set tree 0} {$tree < [llength $groups]} {incr tree} {
    set group [lindex $groups $tree]
    set pad [expr {[dict get $group_target $group] - [dict get $shift_latest $tree]}]
    lassign [pad_input $tree A1 $pad] cells added
    puts $out [format "%-8d %-6s %-9s %10.3f %10.3f %10.3f %8d" $tree $group shift$group \
        [dict get $depth $tree] [dict get $shift_latest $tree] $added $cells]
}
close $out

detailed_placement
check_placement -verbose
connect_supplies
write_db $build/6_cts_balanced.odb
