source scripts/budget_setup.tcl

set mode [expr {[info exists ::env(BUDGET_MODE)] ? $::env(BUDGET_MODE) : "func"}]
set sdc_dir [expr {[info exists ::env(BUDGET_SDC_DIR)] ? $::env(BUDGET_SDC_DIR) : "constraints"}]
set sdc $sdc_dir/$mode.sdc
set corners {slow typical fast}
set self [file normalize [info script]]

# the mode's constraints and the project files they source, as complete
# commands with continuation lines joined
proc sdc_commands {file} {
    if {![file exists $file]} { error "no constraints $file" }
    set channel [open $file]
    set text [string map {"\\\n" " "} [read $channel]]
    close $channel
    set commands {}
    foreach line [split $text \n] {
        set line [string trim $line]
        if {[regexp {^source\s+(\S+)} $line -> sourced] && [file pathtype $sourced] eq "relative"} {
            lappend commands {*}[sdc_commands $sourced]
        } elseif {$line ne "" && ![string match "#*" $line]} {
            lappend commands [list $file $line]
        }
    }
    return $commands
}

# set_max_transition VALUE -clock_path OBJECTS, with -rise or -fall read as both
proc clock_path_limits {commands} {
    set limits {}
    foreach entry $commands {
        lassign $entry file line
        if {![regexp {^set_max_transition\s} $line] || ![regexp -- {-clock_path} $line]} continue
        set words [regexp -all -inline {\[[^\]]*\]|\{[^\}]*\}|\S+} $line]
        set value ""
        set objects ""
        foreach word [lrange $words 1 end] {
            if {[string match -* $word]} continue
            if {$value eq "" && [string is double -strict $word]} { set value $word } else { set objects $word }
        }
        if {$value eq "" || $objects eq ""} { error "$file: cannot read '$line'" }
        lappend limits [list $value $objects $file]
    }
    return $limits
}

run_checks "clock slew $mode" {
    set limits [clock_path_limits [sdc_commands $sdc]]
    if {![llength $limits]} {
        report_item "clock slew $mode" 1 "no limit set: $sdc and the files it sources have no set_max_transition -clock_path"
        finish
    }

    # one fresh session for each corner
    if {![info exists ::env(BUDGET_CORNER)]} {
        foreach corner $corners {
            set status [catch {exec env BUDGET_CORNER=$corner openroad -no_init -no_splash -exit $self 2>@1} output]
            foreach line [split $output \n] {
                if {[regexp {^(PASS|FAIL)  } $line]} {
                    puts $line
                    incr ::failures [string match FAIL* $line]
                } elseif {[regexp {^      } $line]} {
                    puts $line
                }
            }
            if {![regexp -line "^(PASS|FAIL)  clock slew $mode $corner" $output] || ($status && ![regexp -line {^FAIL  } $output])} {
                report_item "clock slew $mode $corner" 0 "the corner's session ended without a verdict"
            }
        }
        finish
    }

    set corner $::env(BUDGET_CORNER)
    read_layout $corner
    read_mode $sdc
    parasitics

    set limit_of {}
    foreach limit $limits {
        lassign $limit value objects
        foreach clock [uplevel #0 [list subst $objects]] {
            set name [get_name $clock]
            if {![dict exists $limit_of $name] || $value < [dict get $limit_of $name]} {
                dict set limit_of $name $value
            }
        }
    }

    set pins {}
    foreach db_net [sta::find_all_clk_nets] {
        foreach pin [get_pins -quiet -of_objects [get_nets [$db_net getName]]] {
            dict set pins [get_full_name $pin] $pin
        }
    }
    if {![dict size $pins]} { error "no clock-network pin" }
    set over {}
    set worst {}
    dict for {name pin} $pins {
        set bound ""
        foreach clock [get_property $pin clocks] {
            set clock_name [get_name $clock]
            if {[dict exists $limit_of $clock_name] && ($bound eq "" || [dict get $limit_of $clock_name] < $bound)} {
                set bound [dict get $limit_of $clock_name]
            }
        }
        if {$bound eq ""} continue
        set slew [get_property $pin slew_max]
        if {$worst eq "" || $slew - $bound > [lindex $worst 0] - [lindex $worst 1]} {
            set worst [list $slew $bound $name]
        }
        if {$slew > $bound} { lappend over [list $slew $bound $name] }
    }
    if {$worst eq ""} { error "no clock-network pin under a limit" }
    lassign $worst slew bound name
    report_item "clock slew $mode $corner" [expr {![llength $over]}] \
        [format "%d of %d clock-network pins over their limit; worst %.3f ns at %s, limit %.3f ns" \
            [llength $over] [dict size $pins] $slew $name $bound]
    foreach entry [lrange [lsort -real -decreasing -index 0 $over] 0 9] {
        lassign $entry slew bound name
        puts [format "      %.3f ns at %s, limit %.3f ns" $slew $name $bound]
    }
}
