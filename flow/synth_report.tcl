source flow/common.tcl
read_views
read_verilog $build/1_synth.v
link_design $design
set block [ord::get_db_block]

proc value {dictionary key} {
    if {[dict exists $dictionary $key]} {
        return [dict get $dictionary $key]
    }
    return 0
}

# cells and area per unit
set cells {}
set areas {}
set flops {}
set macro_areas {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set unit [unit_of [$inst getName]]
    set area [expr {[$master getWidth] * [$master getHeight] / 1e6}]
    if {[$master isCore]} {
        dict incr cells $unit
        dict set areas $unit [expr {[value $areas $unit] + $area}]
    } else {
        dict set macro_areas $unit [expr {[value $macro_areas $unit] + $area}]
    }
    if {[regexp {^sg13g2_s?df} [$master getName]]} {
        dict incr flops $unit
    }
}

set out [open $reports/synth_units.txt w]
puts $out [format "%-16s %8s %8s %12s %12s" unit cells flops cell_um2 macro_um2]
set units [lsort -unique [concat [dict keys $cells] [dict keys $macro_areas]]]
foreach unit $units {
    puts $out [format "%-16s %8d %8d %12.0f %12.0f" $unit [value $cells $unit] [value $flops $unit] [value $areas $unit] [value $macro_areas $unit]]
}
set total_cells [tcl::mathop::+ {*}[dict values $cells]]
set total_area [tcl::mathop::+ {*}[dict values $areas]]
set total_macro [tcl::mathop::+ {*}[dict values $macro_areas]]
puts $out [format "%-16s %8d %8d %12.0f %12.0f" all $total_cells [tcl::mathop::+ {*}[dict values $flops]] $total_area $total_macro]
close $out

# flops per clock subtree, traced from each subtree mux
set groups [tree_groups]
set text [read [open rtl/hsb_pkg.sv]]
set tree_names {}
foreach {-> name index} [regexp -all -inline {TREE_([A-Z0-9_]+)\s*=\s*(\d+);} $text] {
    dict set tree_names $index [string tolower $name]
}
if {[regexp {TREE_STRIP0\s*=\s*(\d+);} $text -> first] && [regexp {STRIPS\s*=\s*(\d+);} $text -> strips]} {
    for {set strip 0} {$strip < $strips} {incr strip} {
        dict set tree_names [expr {$first + $strip}] strip$strip
    }
}

set out [open $reports/synth_subtrees.txt w]
puts $out [format "%-8s %-14s %6s %8s" subtree name group flops]
set total 0
set group_flops {}
for {set tree 0} {$tree < [llength $groups]} {incr tree} {
    set count [expr {[llength [clock_sinks [subtree_net $tree]]] / 2}]
    set group [lindex $groups $tree]
    dict incr group_flops $group $count
    incr total $count
    puts $out [format "%-8d %-14s %6d %8d" $tree [expr {[dict exists $tree_names $tree] ? [dict get $tree_names $tree] : "-"}] $group $count]
}
puts $out ""
puts $out [format "%-6s %8s %8s" group flops share]
foreach group {0 1 2 3} {
    set count [value $group_flops $group]
    puts $out [format "%-6d %8d %7.1f%%" $group $count [expr {100.0 * $count / $total}]]
}
puts $out [format "%-6s %8d" all $total]
puts $out [format "%-6s %8d" design [llength [flip_flops]]]
close $out
