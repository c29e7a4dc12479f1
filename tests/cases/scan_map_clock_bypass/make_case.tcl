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

# the flip-flop takes test_clk straight from its pad, past every gate and mux
set inst [stitched_flop 6 200]
set net [[[$block findInst u_pad_test_clk] findITerm p2c] getNet]
set clock [$inst findITerm CLK]
$clock disconnect
$clock connect $net
puts "CLK of [$inst getName] on [$net getName]"

write_db $::env(CASE_DB)
