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
