source flow/common.tcl
read_views
read_db $build/2_floorplan.odb
read_sdc $::env(FUNC_SDC)

set db [ord::get_db]
set block [ord::get_db_block]

set scan_en [[[$block findInst u_pad_scan_en] findITerm p2c] getNet]

# SCD stays low until the chains are stitched after global placement
set tie [odb::dbInst_create $block [$db findMaster sg13g2_tielo] scan_tie_low]
set tie_net [odb::dbNet_create $block scan_tie_low]
[$tie findITerm L_LO] connect $tie_net

# The stagger counter and the reset synchronizers stay plain: a shifted 0
# would reset a clock domain, and the counter steers the shift clocks.
set swapped 0
set kept 0
foreach inst [flip_flops] {
    set name [$inst getName]
    set plain [string map {\\ {}} $name]
    set keep 0
    foreach pattern $::env(SCAN_KEEP) {
        if {[string match $pattern $plain]} { set keep 1 }
    }
    if {$keep} {
        incr kept
        continue
    }

    set master [[$inst getMaster] getName]
    set group [$inst getGroup]
    regsub {^sg13g2_} $master sg13g2_s scan_master
    set nets {}
    foreach iterm [$inst getITerms] {
        if {[$iterm getNet] ne "NULL" && [[$iterm getMTerm] getSigType] ni {POWER GROUND}} {
            dict set nets [[$iterm getMTerm] getName] [$iterm getNet]
        }
    }
    odb::dbInst_destroy $inst
    set scan [odb::dbInst_create $block [$db findMaster $scan_master] $name]
    if {$group ne "NULL"} { $group addInst $scan }
    dict for {pin net} $nets {
        [$scan findITerm $pin] connect $net
    }
    [$scan findITerm SCE] connect $scan_en
    [$scan findITerm SCD] connect $tie_net
    incr swapped
}

connect_supplies

set out [open $reports/scan_swap.txt w]
puts $out "scan flip-flops  $swapped"
puts $out "kept plain       $kept"
puts $out "scan enable net  [$scan_en getName]"
close $out

write_stage 3_scan
