source flow/common.tcl
read_corner_views
read_db $build/$::env(ECO_IN).odb
layout_settings
set ::clock_tree_built 1
set mode $::env(ECO_MODE)
read_sdc constraints/[expr {$mode eq "rules" ? "func" : $mode}].sdc
set_propagated_clock [all_clocks]

# Repair on the extracted wires of the routed layout. The global-route
# estimate missed a few long nets and half-cycle paths by up to 0.3 ns, and
# the router's own post-route repair stops with an internal error, so each
# round works as an ECO: repair, legalize, reroute only what changed. The
# shift and capture rounds mend hold alone, with a small margin; the
# functional round follows in full, and a last round mends design rules.
read_spef -corner slow $build/$::env(ECO_IN)_slow.spef
read_spef -corner fast $build/$::env(ECO_IN)_fast.spef

set block [ord::get_db_block]
set port_nets {}
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} continue
    [$bterm getNet] setSpecial
    lappend port_nets [$bterm getNet]
}

# cells as they stand, to find what the repair changes
set before {}
foreach inst [$block getInsts] {
    dict set before [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation]]
}

source flow/route_settings.tcl
remove_fillers
global_route -start_incremental
# The reset distribution is held in two places. An earlier capture repair
# put hold buffers on reset branches that the functional release shares, and
# the functional recovery fell to -2.5 ns, so the capture round buffers the
# data side of each capturing pin only. The functional design-rule repair
# strung buffers against coupling noise on release nets whose slew and load
# met their limits (up to 7 on a 40 um net, 1.4 ns of recovery), so it runs
# with them held; the setup repair after it may still size and buffer them.
# Held are the nets from each reset pin back through buffers, inverters and
# the reset muxes to the release registers and the rst_n pad.
if {$mode in {capture func rules}} {
    set held {}
    set frontier {}
    foreach inst [$block getInsts] {
        set pin [$inst findITerm RESET_B]
        if {$pin ne "NULL" && [$pin getNet] ne "NULL"} { lappend frontier [$pin getNet] }
    }
    while {[llength $frontier]} {
        set net [lindex $frontier end]
        set frontier [lrange $frontier 0 end-1]
        if {[dict exists $held [$net getName]]} continue
        dict set held [$net getName] 1
        foreach iterm [$net getITerms] {
            if {![$iterm isOutputSignal]} continue
            set driver [$iterm getInst]
            if {![regexp {^sg13g2_(buf|inv|dlygate|mux2)} [[$driver getMaster] getName]]} continue
            foreach input [$driver getITerms] {
                if {[$input isInputSignal] && [$input getNet] ne "NULL"} { lappend frontier [$input getNet] }
            }
        }
    }
    set_dont_touch [get_nets [dict keys $held]]
    puts "eco: [dict size $held] reset nets held"
}

if {$mode eq "func"} {
    repair_design_all_modes
    unset_dont_touch [get_nets [dict keys $held]]
    repair_timing -setup -setup_margin $::env(ECO_SETUP_MARGIN)
    repair_timing -hold -hold_margin $::env(HOLD_MARGIN)
} elseif {$mode eq "rules"} {
    # the functional round's new buffers routed longer than their estimate:
    # one drove 342 fF at the sign-off against a limit of 300
    repair_design_all_modes
} else {
    repair_timing -hold -hold_margin $::env(ECO_TEST_HOLD_MARGIN)
}
detailed_placement

# every net on a new, resized or moved cell is routed again
set touched {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    set now [list [[$inst getMaster] getName] {*}[$inst getLocation]]
    if {[dict exists $before $name] && [dict get $before $name] eq $now} continue
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net isSpecial] || [$net getSigType] in {POWER GROUND}} continue
        dict set touched [$net getName] $net
    }
}
foreach net [dict values $touched] {
    set wire [$net getWire]
    if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
}
puts "eco: [dict size $touched] nets to route again"
global_route -end_incremental

filler_placement $::env(FILL_CELLS)
connect_supplies
detailed_route -output_drc $reports/eco_${mode}_drc.rpt -droute_time_limit $::env(ROUTE_TIME_LIMIT) \
    -bottom_routing_layer [lindex [split $::env(ROUTE_LAYERS) -] 0] -top_routing_layer [lindex [split $::env(ROUTE_LAYERS) -] 1]

foreach net $port_nets {
    $net clearSpecial
}
if {$mode in {capture rules}} {
    unset_dont_touch [get_nets [dict keys $held]]
}
write_stage $::env(ECO_OUT)

check_antennas -report_file $reports/eco_${mode}_antennas.txt
extract_parasitics -ext_model_file $::env(RCX_RULES) -allow_connection_faults
write_spef $build/$::env(ECO_OUT).spef
read_spef $build/$::env(ECO_OUT).spef
report_stage_timing eco_$mode
