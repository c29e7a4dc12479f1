source flow/common.tcl
read_views
read_db $build/5_place.odb
layout_settings

read_sdc $::env(FUNC_SDC)

# IHP's Liberty fanout limit of 8 binds the clock nets too
estimate_parasitics -placement
clock_tree_synthesis -sink_clustering_size $::env(CTS_CLUSTER_SIZE) \
    -sink_clustering_max_diameter $::env(CTS_CLUSTER_DIAMETER) -max_skew $::env(CTS_MAX_SKEW)

# The test clock gets its trunk from the pad to the stagger counter and the
# group gates on its own. Built with the functional clocks, it was padded by
# 1.5 ns of buffers to balance the counter against the subtrees behind the
# gates, and the gates' clocks came out 0.34 ns apart.
unset_case_analysis [get_ports test_mode]
unset_case_analysis [get_ports test_clk]
create_clock -name clk_test -period 20.0 [get_ports test_clk]
set test_clk_net [get_full_name [get_nets -of_objects [get_pins u_pad_test_clk/p2c]]]
clock_tree_synthesis -clk_nets $test_clk_net -sink_clustering_size $::env(CTS_CLUSTER_SIZE) \
    -sink_clustering_max_diameter $::env(CTS_CLUSTER_DIAMETER) -max_skew $::env(CTS_MAX_SKEW)

detailed_placement
check_placement -verbose
connect_supplies

write_db $build/6_cts_tree.odb
