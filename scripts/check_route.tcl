source flow/common.tcl

# one session per task: the layout's own checks, or one mode's timing
set task $::env(CHECK_ROUTE_TASK)
set layout_def $::env(CHECK_ROUTE_DEF)

# common.tcl has a proc named figure of its own
proc put_figure {name args} {
    puts "figure $name [join $args { }]"
}

read_lef $::env(TECH_LEF)
foreach lef $::env(LEF_FILES) {
    read_lef $lef
}
read_slow_libs
if {![file exists $layout_def]} { error "no layout $layout_def" }
read_def $layout_def

set block [ord::get_db_block]
set tech [ord::get_db_tech]
set units [$block getDbUnitsPerMicron]

if {$task eq "layout"} {

    # macros
    set die [$block getDieArea]
    set core [$block getCoreArea]
    if {![$tech hasManufacturingGrid]} { error "no manufacturing grid in the technology LEF" }
    set grid [$tech getManufacturingGrid]
    set track_x [expr {round($::env(TRACK_X) * $units)}]
    set track_y [expr {round($::env(TRACK_Y) * $units)}]
    set macros {}
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] isBlock]} { lappend macros $inst }
    }
    set outside {}
    set off_grid {}
    foreach inst $macros {
        set box [$inst getBBox]
        set x0 [$box xMin]
        set y0 [$box yMin]
        set x1 [$box xMax]
        set y1 [$box yMax]
        if {$x0 < [$die xMin] || $y0 < [$die yMin] || $x1 > [$die xMax] || $y1 > [$die yMax]} {
            lappend outside [$inst getName]
        }
        set on_grid [expr {$x0 % $grid == 0 && $y0 % $grid == 0 && $x1 % $grid == 0 && $y1 % $grid == 0}]
        # macros in the core sit on the routing tracks, as the floorplan puts them
        if {$x0 >= [$core xMin] && $x1 <= [$core xMax] && $y0 >= [$core yMin] && $y1 <= [$core yMax]} {
            set on_grid [expr {$on_grid && $x0 % $track_x == 0 && $y0 % $track_y == 0}]
        }
        if {!$on_grid} { lappend off_grid [$inst getName] }
    }
    set overlaps {}
    foreach inst [$block getInsts] {
        if {![[$inst getMaster] isBlock] && ![$inst isPlaced]} continue
        set box [$inst getBBox]
        foreach macro $macros {
            if {$macro eq $inst} continue
            set other [$macro getBBox]
            if {[$box xMin] < [$other xMax] && [$other xMin] < [$box xMax]
                    && [$box yMin] < [$other yMax] && [$other yMin] < [$box yMax]} {
                dict set overlaps [join [lsort [list [$inst getName] [$macro getName]]] +] 1
            }
        }
    }
    foreach {name found} [list outside $outside grid $off_grid overlap [dict keys $overlaps]] {
        put_figure macros $name [llength $macros] [llength $found] [lindex $found 0]
    }

    # supply pins
    set supply_pins 0
    set loose {}
    foreach inst [$block getInsts] {
        foreach iterm [$inst getITerms] {
            if {[[$iterm getMTerm] getSigType] ni {POWER GROUND}} continue
            incr supply_pins
            set net [$iterm getNet]
            if {$net eq "NULL" || [$net getSigType] ni {POWER GROUND}} {
                lappend loose "[$inst getName]/[[$iterm getMTerm] getName]"
            }
        }
    }
    put_figure supply $supply_pins [llength $loose] [lindex $loose 0]

    # Signal nets with two pins or more must carry wire. A port's net is the
    # exception: its pin lies on its bond pad, which abuts its pad's pin, so
    # nothing is routed there.
    set signal_nets 0
    set unrouted {}
    foreach net [$block getNets] {
        if {[$net getSigType] in {POWER GROUND} || [$net isSpecial]} continue
        set iterms [$net getITerms]
        set bterms [$net getBTerms]
        if {[llength $iterms] + [llength $bterms] < 2} continue
        incr signal_nets
        if {[$net getWire] ne "NULL"} continue
        if {[llength $bterms] == 1 && [llength $iterms] <= 2} {
            set port [[lindex $bterms 0] getBBox]
            set touching 1
            foreach iterm $iterms {
                set pin [$iterm getBBox]
                if {!([$pin xMin] <= [$port xMax] && [$port xMin] <= [$pin xMax]
                      && [$pin yMin] <= [$port yMax] && [$port yMin] <= [$pin yMax])} { set touching 0 }
            }
            if {$touching} continue
        }
        lappend unrouted [$net getName]
    }
    put_figure unrouted $signal_nets [llength $unrouted] [lindex $unrouted 0]
    exit
}

# one mode: objects the constraints name but cannot find, endpoints they
# leave unconstrained, and slack on the flow's extracted parasitics
set mode $::env(CHECK_ROUTE_MODE)
set sdc $::env(CHECK_ROUTE_SDC_DIR)/$mode.sdc
if {![file exists $sdc]} { error "no constraints $sdc" }
layout_settings
set ::clock_tree_built 1
puts "sdc begin"
read_sdc $sdc
puts "sdc end"
set_propagated_clock [all_clocks]

sta::redirect_string_begin
check_setup -verbose -unconstrained_endpoints
set unconstrained [sta::redirect_string_end]
set endpoints [regexp -all -inline -line {^\s+(\S+)\s*$} $unconstrained]
if {![regexp {There are (\d+) unconstrained endpoints} $unconstrained -> count]} {
    if {[llength $endpoints]} { error "cannot read check_setup: [lindex [split $unconstrained \n] 0]" }
    set count 0
}
put_figure unconstrained $mode $count
foreach {line endpoint} $endpoints {
    put_figure endpoint $mode $endpoint
}

set spef $::env(CHECK_ROUTE_SPEF)
if {![file exists $spef]} { error "no parasitics $spef" }
puts "spef begin"
read_spef $spef
puts "spef end"
foreach {check delay} {setup max hold min} {
    set slack [sta::worst_slack_cmd $delay]
    set tns [sta::total_negative_slack_cmd $delay]
    set path [find_timing_paths -path_delay $delay -group_path_count 1]
    if {![llength $path]} {
        put_figure slack $check $mode none
        continue
    }
    set endpoint [get_full_name [get_property [lindex $path 0] endpoint]]
    put_figure slack $check $mode [format %.3f [sta::time_sta_ui $slack]] [format %.3f [sta::time_sta_ui $tns]] $endpoint
}
