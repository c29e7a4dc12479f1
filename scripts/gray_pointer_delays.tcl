# openroad -exit scripts/gray_pointer_delays.tcl, with SIGNOFF_OUT set to a
# whole sign-off's folder: the worst slow-corner delay of each read-pointer
# bit of the two FIFOs into clk_char, on the database and parasitics that the
# sign-off timed, against the clk_core period that bounds them
set out $::env(SIGNOFF_OUT)
foreach lib [split [exec sed -n {s/^set ::so::libs \[list \(.*\)\]$/\1/p} $out/timing/func/slow_1p08V_125C/sta.tcl] " "] {
    read_liberty [string trim $lib \"]
}
read_db $out/layout/final.odb
set spef $out/parasitics/slow_1p08V_125C.spef
sta::set_path_divider [lindex [exec grep -m1 DIVIDER $spef] 1]
read_spef $spef
sta::set_path_divider /
source /opt/signoff/sdc.tcl
set ::clock_tree_built 1
read_sdc constraints/func.sdc
set_propagated_clock [all_clocks]

# delay: clock pin of the pointer register to the synchronizer's input, with
# the clock latency left out as the bound asks; the slack allows for the
# synchronizer's setup time
puts [format "%-52s %9s %9s %9s" "read-pointer bit (clk_core to clk_char)" "delay ns" "bound ns" "slack ns"]
set cells {}
foreach cell [get_cells -hierarchical {*read_gray[*}] {
    lappend cells [get_full_name $cell]
}
if {[llength $cells] != 9} { error "[llength $cells] read-pointer registers, not 9" }
foreach cell [lsort -dictionary $cells] {
    sta::redirect_string_begin
    report_checks -from [get_cells $cell] -to [get_clocks clk_char] -path_delay max -digits 3
    set report [sta::redirect_string_end]
    if {![regexp {([0-9.]+)\s+data arrival time} $report -> delay]} { error "no arrival for $cell" }
    if {![regexp {(-?[0-9.]+)\s+slack} $report -> slack]} { error "no slack for $cell" }
    if {![regexp {([0-9.]+)\s+([0-9.]+)\s+max_delay} $report -> bound]} { error "$cell is not bounded by a maximum delay" }
    puts [format "%-52s %9.3f %9.3f %9.3f" [regsub {\$.*} $cell ""] $delay $bound $slack]
}
