source flow/common.tcl
read_corner_views
read_db $build/6_cts.odb
layout_settings
set ::clock_tree_built 1
read_sdc $::env(FUNC_SDC)
set_propagated_clock [all_clocks]

# A port's net joins it to the outer pin of its pad or PHY, on which the
# floorplan drew the port's pin, so there is nothing to route.
set port_nets {}
foreach bterm [[ord::get_db_block] getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} continue
    [$bterm getNet] setSpecial
    lappend port_nets [$bterm getNet]
}

# global route, then repair on its wires
source flow/route_settings.tcl
global_route -congestion_report_file $reports/route_congestion.rpt -verbose
estimate_parasitics -global_routing
report_stage_timing groute

repair_design_all_modes
repair_timing -setup -setup_margin $::env(SETUP_MARGIN)
repair_timing -hold -hold_margin $::env(HOLD_MARGIN)
global_route -start_incremental
detailed_placement
global_route -end_incremental
estimate_parasitics -global_routing
report_stage_timing groute_repaired

# diodes where a net breaks the antenna ratio on its global route
repair_antennas $::env(ANTENNA_CELL) -ratio_margin $::env(ANTENNA_MARGIN)
detailed_placement
check_placement -verbose

# fillers go in before the detailed route, without decap cells, which break
# Metal1 spacing (M1.b)
filler_placement $::env(FILL_CELLS)
connect_supplies
global_route -start_incremental
global_route -end_incremental

detailed_route -output_drc $reports/detail_drc.rpt -droute_time_limit $::env(ROUTE_TIME_LIMIT) \
    -bottom_routing_layer [lindex [split $::env(ROUTE_LAYERS) -] 0] -top_routing_layer [lindex [split $::env(ROUTE_LAYERS) -] 1]

foreach net $port_nets {
    $net clearSpecial
}

# analog ports: a Metal3 wire from the port to its PHY pin beside it
foreach net $port_nets {
    set bterm [lindex [$net getBTerms] 0]
    set iterm [lindex [$net getITerms] 0]
    if {$iterm eq "" || [[$iterm getMTerm] getSigType] ne "ANALOG"} continue
    set pin_box [lindex [[lindex [$bterm getBPins] 0] getBoxes] 0]
    set term_box [$iterm getBBox]
    set x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
    set wire [odb::dbWire_create $net]
    set encoder [odb::dbWireEncoder]
    $encoder begin $wire
    $encoder newPath [$pin_box getTechLayer] ROUTED
    $encoder addPoint $x [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]
    $encoder addBTerm $bterm
    $encoder addPoint $x [expr {([$term_box yMin] + [$term_box yMax]) / 2}]
    $encoder addITerm $iterm
    $encoder end
}
write_stage 7_detail

# Routed timing on extracted parasitics. The port nets stay open to the
# extractor: each port's pin lies on its pad's pin, with no wire between them.
check_antennas -report_file $reports/detail_antennas.txt
extract_parasitics -ext_model_file $::env(RCX_RULES) -allow_connection_faults
write_spef $build/7_detail.spef
read_spef $build/7_detail.spef
report_stage_timing detail
