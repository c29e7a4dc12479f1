source flow/common.tcl
read_views
read_db $build/4_pdn.odb
read_sdc $::env(FUNC_SDC)

set_wire_rc -signal -layer Metal3
set_wire_rc -clock -layer Metal4
set_routing_layers -signal $::env(SIGNAL_LAYERS) -clock $::env(SIGNAL_LAYERS)
set_dont_use {sg13g2_IOPad* sg13g2_lgcp_1 sg13g2_slgcp_1 sg13g2_sighold}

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
estimate_parasitics -placement
repair_design

detailed_placement
check_placement -verbose
connect_supplies

# placed timing at the slow corner: the functional constraints carry the 5%
# derates and the clocks' uncertainty
estimate_parasitics -placement
set clocks {clk_core clk_char clk_spi}
foreach clock $clocks {
    group_path -name $clock -to [get_clocks $clock]
}
report_checks -path_delay max -group_path_count 1 -format end > $reports/place_endpoints_worst.txt
report_checks -path_delay max -group_path_count 100000 -endpoint_path_count 1 -slack_max 0 -format end \
    > $reports/place_failing_endpoints.txt
report_checks -path_delay max -group_path_count 3 -fields {slew cap fanout} -digits 3 > $reports/place_paths.txt
report_checks -path_delay min -group_path_count 3 -digits 3 > $reports/place_hold_paths.txt

# worst and total negative slack per clock, from the endpoint lists
proc group_figures {file} {
    set figures {}
    set group ""
    set channel [open $file]
    while {[gets $channel line] >= 0} {
        if {[regexp {group (.+)$} $line -> group]} continue
        if {[regexp {(-?[0-9.]+)\s+\((VIOLATED|MET)\)\s*$} $line -> slack]} {
            set worst [expr {[dict exists $figures $group worst] ? min([dict get $figures $group worst], $slack) : $slack}]
            dict set figures $group worst $worst
            set tns [expr {[dict exists $figures $group tns] ? [dict get $figures $group tns] : 0.0}]
            dict set figures $group tns [expr {$tns + min($slack, 0.0)}]
        }
    }
    close $channel
    return $figures
}
set worst [group_figures $reports/place_endpoints_worst.txt]
set failing [group_figures $reports/place_failing_endpoints.txt]
set out [open $reports/place_timing.txt w]
puts $out [format "%-12s %10s %12s" group wns_ns tns_ns]
foreach clock [dict keys $worst] {
    set tns [expr {[dict exists $failing $clock] ? [dict get $failing $clock tns] : 0.0}]
    puts $out [format "%-12s %10.3f %12.3f" [string map {{ } _} $clock] [dict get $worst $clock worst] $tns]
}
close $out
report_design_area > $reports/place_area.txt

write_stage 5_place
