# repair on the routed and extracted layout
# The router's own command extracts, repairs setup, hold and slew, routes again and keeps a round only if it
# gains. The kit's technology file states no antenna rule, so the rounds skip the antenna check.
proc routed_repair {setup_margin hold_margin extract_args route_args args} {
    repair_routed_timing -setup_margin $setup_margin -hold_margin $hold_margin -skip_antennas {*}$args \
        -extract_args $extract_args -route_args $route_args
}
