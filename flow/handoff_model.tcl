source flow/common.tcl
set corner $::env(HANDOFF_CORNER)
set work $::env(HANDOFF_WORK)

# One corner a session: with several corners loaded, the model takes the
# slow corner's delays at the fast corner too, which hides hold misses.
read_lef $::env(TECH_LEF)
foreach lef $::env(LEF_FILES) {
    read_lef $lef
}
foreach lib $::env(HANDOFF_LIBS) {
    read_liberty $lib
}
read_db $build/7_route.odb

# functional constraints without the board's driver
# The model would count the pad driver of set_driving_cell into every arc
# from an input, and the board is the user's to model, so those lines are
# left out of the copy the model is built from.
set text [read [set channel [open $::env(FUNC_SDC)]]]
close $channel
set kept {}
set dropped 0
foreach command [split [string map [list "\\\n" " "] $text] \n] {
    if {[regexp {^\s*set_driving_cell\s} $command]} {
        incr dropped
    } else {
        lappend kept $command
    }
}
if {$dropped == 0} { puts "note: no set_driving_cell in $::env(FUNC_SDC)" }
set sdc $work/func_model_$corner.sdc
set channel [open $sdc w]
puts $channel [join $kept \n]
close $channel

read_sdc $sdc
set_propagated_clock [all_clocks]
read_spef $::env(HANDOFF_SPEF)

report_worst_slack -max
report_worst_slack -min
write_timing_model -library_name ${design}_$corner -cell_name $design $::env(HANDOFF_LIB)
