source flow/common.tcl
read_views
read_db $build/4_pdn.odb
read_sdc $::env(FUNC_SDC)

layout_settings

if {$::env(PLACE_TIMING_DRIVEN)} {
    global_placement -density $::env(PLACE_DENSITY) -timing_driven
} else {
    global_placement -density $::env(PLACE_DENSITY)
}

source flow/scan_stitch.tcl

# scan_en and the other wide nets get their buffer trees here. The nets
# between pads and ports stay bare: the board's 10 pF lies beyond the pads'
# Liberty limit, and a buffer there would stand outside the pad ring.
foreach bterm [[ord::get_db_block] getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} continue
    [$bterm getNet] setDoNotTouch 1
}
# Every flip-flop has a reset pin, so one without a reset holds it high from
# a tie cell. Tie nets are constant and repair leaves their slew alone, so
# each load gets a tie cell beside it.
repair_tie_fanout -separation 2 sg13g2_tiehi/L_HI
repair_tie_fanout -separation 2 sg13g2_tielo/L_LO

estimate_parasitics -placement
repair_design_all_modes

# setup only: hold waits for the clock tree
repair_timing -setup -setup_margin $::env(SETUP_MARGIN)

detailed_placement
check_placement -verbose
connect_supplies

# placed timing at the slow corner: the functional constraints carry the 5%
# derates and the clocks' uncertainty
estimate_parasitics -placement
report_stage_timing place
report_design_area > $reports/place_area.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/place_limits.txt

write_stage 5_place

# Trial global route of the placed layout, not saved: its overflow decides
# whether the floorplan routes. The clock nets wait for their trees.
source flow/route_settings.tcl
global_route -allow_congestion -skip_large_fanout_nets 200 -congestion_report_file $reports/place_congestion.rpt -verbose
