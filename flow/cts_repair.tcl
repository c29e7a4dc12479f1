source flow/common.tcl
read_corner_views
read_db $build/6_cts_balanced.odb
layout_settings

# with the tree built the port budgets count from the clock arrivals, so the
# constraints are read afresh
set ::clock_tree_built 1
read_sdc $::env(FUNC_SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement

repair_design_all_modes
repair_timing -setup -setup_margin $::env(SETUP_MARGIN)

# IHP's SRAMs needed a hold margin
repair_timing -hold -hold_margin $::env(HOLD_MARGIN)

detailed_placement
check_placement -verbose
connect_supplies

estimate_parasitics -placement
report_stage_timing cts
report_clock_skew > $reports/cts_skew.txt
report_clock_latency > $reports/cts_latency.txt
report_design_area > $reports/cts_area.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/cts_limits.txt

write_stage 6_cts
