source flow/common.tcl
read_views
read_db $build/6_cts.odb
set ::clock_tree_built 1
set mode $::env(CLOCK_REPORT_MODE)
read_sdc constraints/$mode.sdc
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# Clock arrival of the active edge at every register, latch, SRAM and PHY
# clock pin, per clock, at the slow corner. A pin behind an inverter takes
# its clock's falling edge, so its arrival is counted from that edge. A
# shift-group clock rises a quarter of its period after the group before it,
# so its arrivals count from the last such step.
proc kind_of {pin} {
    set name [get_property [get_cells -of_objects $pin] ref_name]
    if {[string match RM_* $name]} { return sram }
    if {[string match hsb_* $name]} { return phy }
    if {[string match sg13g2_dl* $name]} { return latch }
    if {[string match *gcp* $name]} { return gate }
    return register
}

set arrivals {}
foreach pin [get_pins -hierarchical * -filter "is_clock"] {
    set clocks [get_property $pin clocks]
    if {[llength $clocks] != 1} continue
    set rise [get_property $pin arrival_max_rise]
    set fall [get_property $pin arrival_max_fall]
    if {$rise eq "" || $fall eq ""} continue
    set clock [lindex $clocks 0]
    set arrival [expr {min($rise, $fall)}]
    if {[get_property $clock is_generated]} {
        set step [expr {[get_property $clock period] / 4.0}]
        set arrival [expr {$arrival - floor($arrival / $step) * $step}]
    }
    dict lappend arrivals [get_name $clock] [list $arrival [kind_of $pin] [get_full_name $pin]]
}

set out [open $reports/clock_arrivals_$mode.txt w]
puts $out [format "%-11s %-9s %7s %9s %9s %9s  %s" clock pins count first_ns last_ns spread_ns latest]
dict for {clock items} $arrivals {
    set sorted [lsort -real -index 0 $items]
    foreach kind {register sram phy latch gate} {
        set part [lmap item $sorted { expr {[lindex $item 1] eq $kind ? $item : [continue]} }]
        if {![llength $part]} continue
        puts $out [format "%-11s %-9s %7d %9.3f %9.3f %9.3f  %s" $clock $kind [llength $part] [lindex $part 0 0] \
            [lindex $part end 0] [expr {[lindex $part end 0] - [lindex $part 0 0]}] [lindex $part end 2]]
    }
    set timed [lmap item $sorted { expr {[lindex $item 1] in {register sram} ? $item : [continue]} }]
    if {[llength $timed]} {
        puts $out [format "%-11s %-9s %7d %9.3f %9.3f %9.3f" $clock "reg+sram" [llength $timed] [lindex $timed 0 0] \
            [lindex $timed end 0] [expr {[lindex $timed end 0] - [lindex $timed 0 0]}]]
    }
}
close $out
