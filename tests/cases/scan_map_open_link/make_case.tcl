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

set inst [stitched_flop 3 701]
[$inst findITerm SCD] disconnect
puts "SCD of [$inst getName] left open"

write_db $::env(CASE_DB)
