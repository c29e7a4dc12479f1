source flow/common.tcl
read_corner_views
read_db $build/7_route.odb
layout_settings
set ::clock_tree_built 1
read_sdc $::env(FUNC_SDC)
set_propagated_clock [all_clocks]

# the routed layout as the sign-off extracts it
read_spef -corner slow $build/7_route_slow.spef
read_spef -corner fast $build/7_route_fast.spef
report_stage_timing route
report_design_area > $reports/route_area.txt
