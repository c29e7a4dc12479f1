read_db $::env(SIM_DB)
set block [ord::get_db_block]

proc stitched_flop {chain position} {
    set channel [open $::env(STITCH_MAP)]
    while {[gets $channel line] >= 0} {
        lassign [regexp -all -inline {\S+} $line] listed_chain listed_position name
        if {$listed_chain eq $chain && $listed_position eq $position} {
            close $channel
            return [$::block findInst $name]
        }
    }
    error "no flip-flop at position $position of chain $chain"
}

# chain 5's flip-flop also shifts from the net that feeds chain 2's
set listener [stitched_flop 5 300]
set net [[[stitched_flop 2 300] findITerm SCD] getNet]
set scan_in [$listener findITerm SCD]
$scan_in disconnect
$scan_in connect $net
puts "[$listener getName] now shifts from [$net getName]"

write_db $::env(CASE_DB)
