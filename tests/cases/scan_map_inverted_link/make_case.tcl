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

set inst [stitched_flop 4 500]
set scan_in [$inst findITerm SCD]
set net [$scan_in getNet]
set inverter [odb::dbInst_create $block [[ord::get_db] findMaster sg13g2_inv_1] case_inverter]
set inverted [odb::dbNet_create $block case_inverted]
[$inverter findITerm A] connect $net
[$inverter findITerm Y] connect $inverted
$scan_in disconnect
$scan_in connect $inverted
puts "inverter in front of [$inst getName]"

write_db $::env(CASE_DB)
