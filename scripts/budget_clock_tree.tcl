source scripts/budget_setup.tcl

set latency_limit 3.5
set skew_limit 0.6
set mode [expr {[info exists ::env(BUDGET_MODE)] ? $::env(BUDGET_MODE) : "func"}]
set clocks_of_mode [dict get {func {clk_core clk_char clk_spi} shift {clk_shift0 clk_shift1 clk_shift2 clk_shift3}} $mode]
set sram_clock_pins {A_CLK A_BIST_CLK}

# the pin transitions that start the sink's check and clock-to-output arcs:
# rise at a flip-flop or SRAM, both at a latch enable
proc active_transitions {vertex} {
    set found {}
    set edges [$vertex out_edge_iterator]
    while {[$edges has_next]} {
        set edge [$edges next]
        if {[$edge role] in {setup hold {Reg Clk to Q} {Latch En to Q}}} {
            foreach arc [$edge timing_arcs] {
                lappend found [$arc from_edge_name]
            }
        }
    }
    $edges finish
    return [lsort -unique $found]
}

# Arrivals at the pin, as {clock source_edge pin_transition latency}. The
# latency is the arrival less the edge's time in the clock's waveform: a
# generated clock's paths start at its gate with the source latency from the
# pad already in their arrival.
proc pin_latencies {pin min_max} {
    set found {}
    set vertex [lindex [sta::Pin_vertices $pin] 0]
    foreach rf {rise fall} {
        set paths [$vertex path_iterator $rf $min_max]
        while {[$paths has_next]} {
            set path [$paths next]
            set start [$path start_path]
            set source [get_full_name [$start pin]]
            if {![dict exists $::clock_of_source $source]} continue
            set clock [dict get $::clock_of_source $source]
            set edge [expr {[$start edge] eq "^" ? "rise" : "fall"}]
            set edge_time [lindex [dict get $::waveform_of $clock] [expr {$edge eq "rise" ? 0 : 1}]]
            lappend found [list $clock $edge $rf [expr {([$path arrival] - $edge_time) * 1e9}]]
        }
        $paths finish
    }
    return $found
}

proc extreme {entries which} {
    set ordered [lsort -real -index 0 $entries]
    return [lindex $ordered [expr {$which eq "max" ? "end" : 0}]]
}

run_checks "clock tree $mode" {
    read_layout slow
    read_mode constraints/$mode.sdc
    parasitics
    sta::find_timing 1

    set clock_of_source {}
    set waveform_of {}
    foreach clock [all_clocks] {
        set name [get_name $clock]
        if {$name ni $clocks_of_mode} continue
        dict set waveform_of $name [$clock waveform]
        foreach source [get_property $clock sources] {
            dict set clock_of_source [get_full_name $source] $name
        }
    }
    foreach name $clocks_of_mode {
        if {![dict exists $waveform_of $name]} { error "constraints/$mode.sdc defines no $name" }
    }

    set sinks [get_pins -quiet [all_registers -clock_pins]]
    set sram_pins {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[string match RM_IHPSG13_* [[$inst getMaster] getName]]} {
            foreach pin $sram_clock_pins {
                lappend sram_pins [get_pins "[$inst getName]/$pin"]
            }
        }
    }
    if {![llength $sram_pins]} { error "no SRAM in $layout_def" }
    lappend sinks {*}$sram_pins

    # Latency counts the edge that each sink acts on. Skew compares the
    # arrivals of one source edge at every sink, whichever transition it
    # makes there, as the tree builder balances it.
    set active {}
    set early {}
    set edge_arrivals {}
    set reached {}
    foreach pin [lsort -unique $sinks] {
        set name [get_full_name $pin]
        set transitions [active_transitions [lindex [sta::Pin_vertices $pin] 0]]
        set latest {}
        foreach entry [pin_latencies $pin max] {
            lassign $entry clock edge rf latency
            dict set reached $name 1
            if {$rf in $transitions} {
                dict lappend active $clock [list $latency $name "$edge edge, pin $rf"]
            }
            if {![dict exists $latest $clock $edge] || $latency > [dict get $latest $clock $edge]} {
                dict set latest $clock $edge $latency
            }
        }
        dict for {clock edges} $latest {
            dict for {edge latency} $edges {
                dict lappend edge_arrivals "$clock $edge" [list $latency $name]
            }
        }
        foreach entry [pin_latencies $pin min] {
            lassign $entry clock edge rf latency
            if {$rf in $transitions} {
                dict lappend early $clock [list $latency $name]
            }
        }
    }

    set unclocked {}
    foreach pin $sram_pins {
        if {![dict exists $reached [get_full_name $pin]]} {
            lappend unclocked [get_full_name $pin]
        }
    }
    report_item "sram clocks $mode" [expr {![llength $unclocked]}] \
        "[expr {[llength $sram_pins] - [llength $unclocked]}] of [llength $sram_pins] SRAM clock pins on a clock of the $mode mode[expr {[llength $unclocked] ? ", not: [join [lrange $unclocked 0 3] {, }]" : ""}]"

    foreach clock $clocks_of_mode {
        if {![dict exists $active $clock]} {
            report_item "latency $clock" 0 "no register clock pin reached"
            report_item "skew $clock" 0 "no register clock pin reached"
            continue
        }
        set pins [lsort -unique [lmap entry [dict get $active $clock] { lindex $entry 1 }]]
        set on_srams [llength [lsearch -all -regexp $pins {/A_(BIST_)?CLK$}]]
        lassign [extreme [dict get $active $clock] max] latest latest_pin latest_edge
        lassign [extreme [dict get $early $clock] min] minimum minimum_pin
        report_item "latency $clock" [expr {$latest <= $latency_limit}] \
            [format "max %.3f ns at %s (%s), limit %.1f ns; min %.3f ns at %s (early); %d pins, %d on SRAMs" \
                $latest $latest_pin $latest_edge $latency_limit $minimum $minimum_pin [llength $pins] $on_srams]

        set worst {}
        foreach edge {rise fall} {
            if {![dict exists $edge_arrivals "$clock $edge"]} continue
            set arrivals [dict get $edge_arrivals "$clock $edge"]
            lassign [extreme $arrivals max] high high_pin
            lassign [extreme $arrivals min] low low_pin
            if {$worst eq "" || $high - $low > [lindex $worst 0]} {
                set worst [list [expr {$high - $low}] $edge $high_pin $high $low_pin $low]
            }
        }
        lassign $worst skew edge high_pin high low_pin low
        report_item "skew $clock" [expr {$skew <= $skew_limit}] \
            [format "%.3f ns on the %s edge, limit %.1f ns: latest %s %.3f ns, earliest %s %.3f ns" \
                $skew $edge $skew_limit $high_pin $high $low_pin $low]
    }
}
