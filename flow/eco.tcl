source flow/common.tcl
read_corner_views
read_db $build/7_detail.odb
layout_settings
set ::clock_tree_built 1
read_sdc $::env(FUNC_SDC)
set_propagated_clock [all_clocks]

# Repair on the extracted wires of the routed layout. The global-route
# estimate missed a few long nets and half-cycle paths by up to 0.3 ns, and
# the router's own post-route repair stops with an internal error, so this
# round works as an ECO: repair, legalize, reroute only what changed.
read_spef -corner slow $build/7_detail.spef
read_spef -corner fast $build/7_detail.spef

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
repair_design_all_modes
repair_timing -setup -setup_margin $::env(ECO_SETUP_MARGIN)
repair_timing -hold -hold_margin $::env(HOLD_MARGIN)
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
detailed_route -output_drc $reports/route_drc.rpt -droute_time_limit $::env(ROUTE_TIME_LIMIT) \
    -bottom_routing_layer [lindex [split $::env(ROUTE_LAYERS) -] 0] -top_routing_layer [lindex [split $::env(ROUTE_LAYERS) -] 1]

foreach net $port_nets {
    $net clearSpecial
}
write_stage 7_route

check_antennas -report_file $reports/route_antennas.txt
extract_parasitics -ext_model_file $::env(RCX_RULES) -allow_connection_faults
write_spef $build/7_route.spef
read_spef $build/7_route.spef
report_stage_timing route
report_design_area > $reports/route_area.txt
