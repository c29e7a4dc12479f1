read_db $::env(SIM_DB)

# neighbours 40 and 41 of chain 1 change places in the stitched order
set channel [open $::env(STITCH_MAP)]
set lines [split [string trimright [read $channel] \n] \n]
close $channel
set first [lsearch -regexp $lines {^1 40 }]
set second [lsearch -regexp $lines {^1 41 }]
if {$first < 0 || $second < 0} { error "chain 1 has no positions 40 and 41" }
set name_first [lindex [regexp -all -inline {\S+} [lindex $lines $first]] 2]
set name_second [lindex [regexp -all -inline {\S+} [lindex $lines $second]] 2]
lset lines $first [string map [list $name_first $name_second] [lindex $lines $first]]
lset lines $second [string map [list $name_second $name_first] [lindex $lines $second]]
set out [open $::env(CASE_STITCH) w]
puts $out [join $lines \n]
close $out
puts "$name_first and $name_second swapped in $::env(CASE_STITCH)"

write_db $::env(CASE_DB)
