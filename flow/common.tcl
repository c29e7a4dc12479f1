set design $::env(DESIGN)
set build $::env(BUILD_DIR)
set reports $::env(REPORT_DIR)
set_thread_count $::env(THREADS)

proc read_views {} {
    read_lef $::env(TECH_LEF)
    foreach lef $::env(LEF_FILES) {
        read_lef $lef
    }
    read_slow_libs
}

proc read_slow_libs {} {
    foreach lib $::env(SLOW_LIB_FILES) {
        read_liberty $lib
    }
}

# both corners, for hold repair behind the clock tree
proc read_corner_views {} {
    read_lef $::env(TECH_LEF)
    foreach lef $::env(LEF_FILES) {
        read_lef $lef
    }
    define_corners slow fast
    foreach lib $::env(SLOW_LIB_FILES) {
        read_liberty -corner slow $lib
    }
    foreach lib $::env(FAST_LIB_FILES) {
        read_liberty -corner fast $lib
    }
}

# The kit's Liberty allows 2.5 ns of slew, so repairs left single-strength
# gates driving 0.2 pF across the SRAM rows. The flow repairs to a tighter
# slew of its own, which the constraints do not carry.
proc layout_settings {} {
    source $::env(RC_FILE)
    set_routing_layers -signal $::env(ROUTE_LAYERS) -clock $::env(ROUTE_LAYERS)
    set_dont_use {sg13g2_IOPad* sg13g2_lgcp_1 sg13g2_slgcp_1 sg13g2_sighold}
    set_max_transition $::env(REPAIR_SLEW) [current_design]
}

# The extracted load of long nets came out up to a third over the estimate,
# so the repair keeps a margin below each pin's capacitance limit.
# Case analysis holds the test controls constant in the functional
# constraints, and repair leaves constant nets alone; they still switch in
# test, and the sign-off limits their slew in every mode.
proc repair_design_all_modes {} {
    set ports [get_ports {test_mode scan_en scan_in[*]}]
    unset_case_analysis $ports
    repair_design -cap_margin $::env(REPAIR_CAP_MARGIN)
    set_case_analysis 0 $ports
}

proc connect_supplies {} {
    add_global_connection -net VDD -pin_pattern {^VDD$} -power
    add_global_connection -net VSS -pin_pattern {^VSS$} -ground
    add_global_connection -net VDD -pin_pattern {^VDD!$}
    add_global_connection -net VDD -pin_pattern {^VDDARRAY!$}
    add_global_connection -net VSS -pin_pattern {^VSS!$}
    add_global_connection -net VDD -pin_pattern {^vdd$}
    add_global_connection -net VSS -pin_pattern {^vss$}
    add_global_connection -net IOVDD -pin_pattern {^iovdd$} -power
    add_global_connection -net IOVSS -pin_pattern {^iovss$} -ground
    global_connect

    # a supply pad's bond pad carries its supply; its pin is a signal pin,
    # which the global connection leaves alone
    set block [ord::get_db_block]
    foreach inst [$block getInsts] {
        if {![regexp {^IO_BOND_u_pad_(vdd|vss|iovdd|iovss)_} [$inst getName] -> supply]} continue
        [$inst findITerm pad] connect [$block findNet [string toupper $supply]]
    }
}

proc write_stage {name} {
    write_db $::build/$name.odb
    write_def $::build/$name.def
}

proc flip_flops {} {
    set found {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[regexp {^sg13g2_s?dfrbpq?_} [[$inst getMaster] getName]]} {
            lappend found $inst
        }
    }
    return $found
}

proc unit_of {name} {
    if {[regexp {^u_core\.(dual\.)?(u_[a-z0-9_]+)} $name -> dual unit]} {
        return $unit
    }
    if {[regexp {^(u_pad_|u_rx_phy|u_ser_phy)} $name]} {
        return pads_and_phys
    }
    return top
}

# the shift group of each clock subtree, as hsb_pkg sets it
proc tree_groups {} {
    set text [read [open rtl/hsb_pkg.sv]]
    regexp {TREE_GROUP\s*\[SUBTREES\]\s*=\s*'\{([^\}]*)\}} $text -> groups
    return [lmap {-> group} [regexp -all -inline {\d+'d(\d)} $groups] { set group }]
}

proc subtree_net {tree} {
    set mux [[ord::get_db_block] findInst "u_core.u_clock_reset.subtree\[$tree\].u_mux.u_mux"]
    if {$mux eq "NULL"} { error "no mux for subtree $tree" }
    return [[$mux findITerm X] getNet]
}

# clock pins of flip-flops and latches below a net, through buffers,
# inverters and clock gates, each with the number of inversions on the way
proc clock_sinks {net} {
    set sinks {}
    set pending [list $net 0]
    set seen {}
    while {[llength $pending]} {
        set pending [lassign $pending net inversions]
        if {[dict exists $seen [$net getName]]} continue
        dict set seen [$net getName] 1
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} continue
            set inst [$iterm getInst]
            set cell [[$inst getMaster] getName]
            set pin [[$iterm getMTerm] getName]
            if {[regexp {^sg13g2_(s?df|dl)} $cell] && $pin in {CLK GATE_N GATE}} {
                lappend sinks $inst $inversions
            } elseif {[regexp {^sg13g2_(buf|inv|slgcp|lgcp)} $cell]} {
                set next [expr {$inversions + [string match sg13g2_inv* $cell]}]
                foreach out [$inst getITerms] {
                    if {[$out isOutputSignal] && [$out getNet] ne "NULL"} {
                        lappend pending [$out getNet] $next
                    }
                }
            }
        }
    }
    return $sinks
}

# worst and total negative slack per path group, from an endpoint list
proc group_figures {file} {
    set figures {}
    set group ""
    set channel [open $file]
    while {[gets $channel line] >= 0} {
        if {[regexp {group (.+)$} $line -> group]} continue
        if {[regexp {(-?[0-9.]+)\s+\((VIOLATED|MET)\)\s*$} $line -> slack]} {
            set worst [expr {[dict exists $figures $group worst] ? min([dict get $figures $group worst], $slack) : $slack}]
            dict set figures $group worst $worst
            set tns [expr {[dict exists $figures $group tns] ? [dict get $figures $group tns] : 0.0}]
            dict set figures $group tns [expr {$tns + min($slack, 0.0)}]
        }
    }
    close $channel
    return $figures
}

proc figure {figures group key} {
    expr {[dict exists $figures $group $key] ? [dict get $figures $group $key] : 0.0}
}

# setup and hold per clock, written as STAGE_timing.txt with the paths beside it
proc report_stage_timing {stage} {
    set prefix $::reports/$stage
    foreach clock [all_clocks] {
        set name [get_name $clock]
        group_path -name $name -to $clock
    }
    report_checks -path_delay max -group_path_count 1 -format end > ${prefix}_endpoints_worst.txt
    report_checks -path_delay max -group_path_count 100000 -endpoint_path_count 1 -slack_max 0 -format end \
        > ${prefix}_failing_endpoints.txt
    report_checks -path_delay max -group_path_count 3 -fields {slew cap fanout} -digits 3 > ${prefix}_paths.txt
    report_checks -path_delay min -group_path_count 1 -format end > ${prefix}_hold_worst.txt
    report_checks -path_delay min -group_path_count 100000 -endpoint_path_count 1 -slack_max 0 -format end \
        > ${prefix}_hold_failing.txt
    report_checks -path_delay min -group_path_count 3 -digits 3 > ${prefix}_hold_paths.txt

    set worst [group_figures ${prefix}_endpoints_worst.txt]
    set failing [group_figures ${prefix}_failing_endpoints.txt]
    set hold_worst [group_figures ${prefix}_hold_worst.txt]
    set hold_failing [group_figures ${prefix}_hold_failing.txt]
    set out [open ${prefix}_timing.txt w]
    puts $out [format "%-12s %10s %12s %10s %12s" group wns_ns tns_ns hold_ns hold_tns_ns]
    foreach group [lsort -unique [concat [dict keys $worst] [dict keys $hold_worst]]] {
        puts $out [format "%-12s %10.3f %12.3f %10.3f %12.3f" [string map {{ } _} $group] \
            [figure $worst $group worst] [figure $failing $group tns] \
            [figure $hold_worst $group worst] [figure $hold_failing $group tns]]
    }
    close $out
}
