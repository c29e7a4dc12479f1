source flow/common.tcl
read_corner_views
read_db $build/6_cts.odb
layout_settings

# Hold in a test mode: scan and capture paths, and crossings that the
# functional constraints cut, all run on the test clock there.
set ::clock_tree_built 1
read_sdc constraints/$::env(HOLD_MODE).sdc
set_propagated_clock [all_clocks]
estimate_parasitics -placement
# The scan and SPI inputs' hold paths run from the pads to the first scan
# flops, and routing took up to 0.33 ns from them after this repair on
# placement wires: the flow repairs them against an earlier arrival.
set_input_delay -clock clk_test -min [expr {-$::env(INPUT_HOLD_GUARD)}] [get_ports {spi_cs_n spi_mosi scan_in[*]}]
repair_timing -hold -hold_margin $::env(HOLD_MARGIN)

detailed_placement
check_placement -verbose
connect_supplies
report_checks -path_delay min -group_path_count 3 -digits 3 > $reports/cts_hold_$::env(HOLD_MODE).txt

write_stage 6_cts
