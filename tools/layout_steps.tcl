# REPAIR ON ROUTED WIRES
# The router's own command: it repairs on extracted wires, routes the changes and extracts
# again, and takes back a round that brings violations.
# It is bounded by rounds alone: a wall-clock limit made the result follow the machine's load.
proc repair_routed_wires {extraction route_options {hold_margin 0.0} {setup_margin 0.0}} {
    repair_routed_timing -rounds 3 -extract_args $extraction -hold_margin $hold_margin \
        -setup_margin $setup_margin -route_args $route_options
}

# EXTRACTION OF A LAYOUT WITH OPEN FAULTS
# The router's extraction stops on opens and shorts, and the partition's stand open. The
# hand-off SPEF keeps the result, with the faults as warnings in its log.
proc extract_despite_faults {rules} {
    extract_parasitics -ext_model_file $rules -allow_connection_faults
}
