read_db $::env(SIM_DB)

# bond pads are metal alone, with no model behind them
foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getType] ne "COVER"} continue
    foreach iterm [$inst getITerms] {
        if {[$iterm getNet] ne "NULL"} { [$iterm getNet] setDoNotTouch 0 }
        $iterm disconnect
    }
    odb::dbInst_destroy $inst
}
set block [ord::get_db_block]

# two neighbours near the middle of chain 3 with no lockup latch between them
set previous ""
set middle 700
set bypassed ""
set chain_map [open $::env(CHAIN_MAP)]
gets $chain_map header
set columns [split $header ,]
while {[gets $chain_map line] >= 0} {
    set row {}
    foreach column $columns value [split $line ,] {
        dict set row $column $value
    }
    if {[dict get $row chain] != 3} continue
    if {[dict get $row kind] eq "lockup"} {
        set previous ""
        continue
    }
    if {$previous ne "" && [dict get $row position] > $middle} {
        set bypassed $previous
        set follower [dict get $row instance]
        break
    }
    set previous [dict get $row instance]
}
close $chain_map
if {$bypassed eq ""} { error "chain 3 has no pair of neighbours past position $middle" }

# the follower's scan input skips one flip-flop
set source [[[$block findInst $bypassed] findITerm SCD] getNet]
set scan_in [[$block findInst $follower] findITerm SCD]
$scan_in disconnect
$scan_in connect $source
puts "bypassed $bypassed, $follower now shifts from [$source getName]"

write_verilog $::env(CASE_NETLIST)
