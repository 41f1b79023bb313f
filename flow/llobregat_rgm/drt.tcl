source [file join [file dirname [info script]] open.tcl]

open_stage 7_grt {slow fast} 1
file mkdir $build_dir/reports

# DETAILED ROUTE
set drc_report $build_dir/reports/8_drt_violations.rpt
detailed_route -output_drc $drc_report -droute_end_iter $route_iterations

# REPAIR ON ROUTED WIRES
# The last setup and hold misses are mended on the extracted wires by the router's own repair,
# taken from the tool folder, which routes its changes as it goes. It is left out with a router
# that has none.
if {[info exists ::env(LAYOUT_STEPS)]} {
    source $::env(LAYOUT_STEPS)
    repair_routed_wires [list -ext_model_file $platform_dir/rcx_patterns.rules] \
        [list -output_drc $drc_report] $hold_margin $setup_margin
}
save_stage 8_drt

# REPORTS
# Extraction comes after the save, because it drops the router's patches.
extract_parasitics -for_timing -ext_model_file $platform_dir/rcx_patterns.rules
report_stage 8_drt
