# the router's own ECO commands for flow/eco1_patch.tcl
proc eco_open {} {
    follow_edits
}

proc eco_place_and_route {} {
    set bottom [lindex [split $::env(ROUTE_LAYERS) -] 0]
    set top [lindex [split $::env(ROUTE_LAYERS) -] 1]
    set result [follow_edits -detailed -route_args [list -bottom_routing_layer $bottom -top_routing_layer $top \
        -droute_time_limit $::env(ROUTE_TIME_LIMIT) -output_drc $::reports/eco1_patch_drc.rpt]]
    puts "eco: follow_edits $result"
    set left [finish_route]
    puts "eco: $left markers after finish_route"
    filler_placement $::env(FILL_CELLS)
    connect_supplies
    if {$left > 0} { error "eco: $left routing markers remain" }
}
