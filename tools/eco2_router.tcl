# the router's own ECO commands for flow/eco2_spares.tcl; the marker report
# takes the name of the release's last round, which check-route reads
proc eco_open {} {
    follow_edits
}

proc eco_route {} {
    set bottom [lindex [split $::env(ROUTE_LAYERS) -] 0]
    set top [lindex [split $::env(ROUTE_LAYERS) -] 1]
    set result [follow_edits -detailed -route_args [list -bottom_routing_layer $bottom -top_routing_layer $top \
        -droute_time_limit $::env(ROUTE_TIME_LIMIT) -output_drc $::reports/eco_rules_drc.rpt]]
    puts "eco2: follow_edits $result"
    set left [finish_route]
    puts "eco2: $left markers after finish_route"
    if {$left > 0} { error "eco2: $left routing markers remain" }
}
