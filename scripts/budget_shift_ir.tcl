source scripts/budget_setup.tcl

set supply 1.2
set power_scale 1.25
set drop_limit 2.0
set work [expr {[info exists ::env(BUDGET_WORK)] ? $::env(BUDGET_WORK) : "$build/budgets"}]
file mkdir $work

proc total_power {file} {
    set channel [open $file]
    set text [read $channel]
    close $channel
    if {![regexp -line {^Total\s+\S+\s+\S+\s+\S+\s+(\S+)} $text -> watts] || ![string is double $watts]} {
        error "no total in $file"
    }
    return $watts
}

# the extreme voltage among the cell supply pins in PSM's voltage file
proc extreme_voltage {file ground} {
    set channel [open $file]
    gets $channel header
    if {![string match "Instance,Terminal,Layer,X*,Y*,Voltage" $header]} { error "$file: unknown header '$header'" }
    set worst ""
    set count 0
    while {[gets $channel line] >= 0} {
        lassign [split $line ,] inst terminal layer x y volts
        if {![string is double -strict $volts]} { error "$file: cannot read '$line'" }
        incr count
        if {$worst eq "" || ($ground ? $volts > [lindex $worst 0] : $volts < [lindex $worst 0])} {
            set worst [list $volts $inst $x $y]
        }
    }
    close $channel
    if {!$count} { error "$file holds no pin" }
    return [linsert $worst end $count]
}

# Every supply pad must carry one of the net's block pins, which PSM takes as
# its sources; the flow draws them on the pads' bond edges.
proc pad_sources {net_name master} {
    set block [ord::get_db_block]
    set pads {}
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] getName] eq $master} { dict set pads [$inst getName] 0 }
    }
    set stray 0
    foreach bterm [[$block findNet $net_name] getBTerms] {
        foreach bpin [$bterm getBPins] {
            foreach box [$bpin getBoxes] {
                set owner ""
                foreach inst [dict keys $pads] {
                    set outline [[$block findInst $inst] getBBox]
                    if {[$box xMin] >= [$outline xMin] && [$box xMax] <= [$outline xMax]
                        && [$box yMin] >= [$outline yMin] && [$box yMax] <= [$outline yMax]} {
                        set owner $inst
                    }
                }
                if {$owner eq ""} { incr stray } else { dict incr pads $owner }
            }
        }
    }
    set bare [dict keys [dict filter $pads value 0]]
    return [list [dict size $pads] $bare $stray]
}

run_checks "shift ir" {
    read_layout typical
    read_mode constraints/shift.sdc
    parasitics

    # shift activity: each group's clock runs at a quarter of test_clk from
    # its definition; every register of a group, scan flip-flops and lockup
    # latches alike, and the scan inputs change with probability 0.5 per
    # shift; the logic behind them is propagated by the tool. Densities are
    # given per ns, because -activity counts against the fastest clock
    # (clk_test) whatever -clock names.
    # generated clocks read period 0 until sta derives them, and shift.sdc no
    # longer runs timing; -activity would divide by that smallest period
    sta::update_generated_clks
    set_power_activity -input -density 0.0
    set registers 0
    foreach group {0 1 2 3} {
        set clock [get_clocks clk_shift$group]
        set members [all_registers -clock $clock]
        if {![llength $members]} { error "no register on clk_shift$group" }
        incr registers [llength $members]
        set period [get_property $clock period]
        if {![string is double -strict $period] || $period <= 0} { error "clk_shift$group has period '$period'" }
        set shift_density [expr {0.5 / $period}]
        set_power_activity -pins [get_pins -of_objects $members -filter "direction == output"] \
            -density $shift_density -duty 0.5
    }
    set_power_activity -input_ports [get_ports scan_in*] -density $shift_density -duty 0.5
    puts [format "shift: %.3f transitions per ns at every register output and scan input" $shift_density]
    report_power > $work/shift_power_uncapped.txt

    # Density propagation adds the densities of an XOR gate's inputs, so the
    # CRC and BCH trees reached about 30 transitions per ns, far beyond what
    # their registers can cause. With zero delay, as the power figures count
    # no glitch, a net changes at most once per edge of a group clock that
    # launches a register in its fan-in. Each propagated density is therefore
    # capped at one transition per period of every group, and of the scan
    # inputs, that reaches the net.
    set limits {}
    foreach group {0 1 2 3 inputs} {
        if {$group eq "inputs"} {
            set starts [get_ports scan_in*]
            set rate [expr {2 * $shift_density}]
        } else {
            set clock [get_clocks clk_shift$group]
            set starts [get_pins -of_objects [all_registers -clock $clock] -filter "direction == output"]
            set rate [expr {1.0 / [get_property $clock period]}]
        }
        set cells [get_fanout -from $starts -only_cells -trace_arcs timing]
        foreach pin [get_pins -quiet -of_objects $cells -filter "direction == output"] {
            dict set limits $pin [expr {[dict exists $limits $pin] ? [dict get $limits $pin] + $rate : $rate}]
        }
    }
    if {![dict size $limits]} { error "no net in the fan-out of the shift registers" }
    # The activity property reads per second, the limits per ns. Every
    # setting makes the tool propagate afresh at the next reading, so all
    # are read before any is set.
    set caps {}
    dict for {pin limit} $limits {
        lassign [get_property $pin activity] density duty origin
        if {![string is double -strict $density]} { error "no activity on [get_full_name $pin]" }
        if {$origin eq "propagated" && $density > $limit * 1e9} { lappend caps $pin $limit $duty }
    }
    foreach {pin limit duty} $caps {
        set_power_activity -pins $pin -density $limit -duty $duty
    }
    set capped [expr {[llength $caps] / 3}]
    set over 0
    dict for {pin limit} $limits {
        lassign [get_property $pin activity] density duty origin
        if {$density > $limit * 1e9 * 1.000001} { incr over }
    }
    if {$over} { error "$over nets still above one transition per group period after capping" }
    puts [format "shift: %d of %d nets behind the shift registers capped at one transition per group period" \
        $capped [dict size $limits]]
    set uncapped [total_power $work/shift_power_uncapped.txt]
    report_power > $work/shift_power.txt
    set watts [total_power $work/shift_power.txt]
    puts [format "shift power %.1f mW over %d registers at the typical corner (%.1f mW uncapped); %.1f mW scaled by %.2f" \
        [expr {$watts * 1e3}] $registers [expr {$uncapped * 1e3}] [expr {$watts * 1e3 * $power_scale}] $power_scale]

    # PSM solves a linear network fed by currents of power over supply, so
    # the drop at the scaled power is the drop at the estimate times the scale
    foreach {net_name master ground volts} {VDD sg13g2_IOPadVdd 0 1.2 VSS sg13g2_IOPadVss 1 0.0} {
        lassign [pad_sources $net_name $master] pads bare stray
        report_item "ir sources $net_name" [expr {$pads > 0 && ![llength $bare] && !$stray}] \
            "[expr {$pads - [llength $bare]}] of $pads $master pads carry a block pin of $net_name, $stray pins elsewhere[expr {[llength $bare] ? "; bare: [join $bare {, }]" : ""}]"

        set_pdnsim_net_voltage -net $net_name -voltage $volts
        file delete $work/shift_ir_$net_name.csv
        analyze_power_grid -net $net_name -voltage_file $work/shift_ir_$net_name.csv \
            -error_file $work/shift_ir_$net_name.err
        lassign [extreme_voltage $work/shift_ir_$net_name.csv $ground] worst inst x y count
        set drop [expr {abs($worst - $volts) * $power_scale / $supply * 100.0}]
        report_item "ir drop $net_name" [expr {$drop <= $drop_limit}] \
            [format "%.2f%% of %.1f V at %.2f x shift power, limit %.1f%%: %.1f mV at %s (%s, %s um), %d pins" \
                $drop $supply $power_scale $drop_limit [expr {abs($worst - $volts) * $power_scale * 1e3}] $inst $x $y $count]
    }
}
