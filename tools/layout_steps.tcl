# REPAIR ON ROUTED WIRES
# The router's own command: it repairs on extracted wires, routes the changes and extracts
# again, and takes back a round that brings violations.
proc repair_routed_wires {extraction route_options {hold_margin 0.0}} {
    repair_routed_timing -extract_args $extraction -hold_margin $hold_margin \
        -route_args [concat $route_options -droute_time_limit 1200]
}
