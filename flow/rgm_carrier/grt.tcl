source [file join [file dirname [info script]] open.tcl]
source [file join [file dirname [info script]] measure.tcl]

set ::clock_tree_built 1
open_stage 6_cts $timing_corners
set_thread_count $route_threads
set_propagated_clock [all_clocks]
file mkdir $report_dir

# GLOBAL ROUTE
# The M6 track grid of the floorplan leaves out the top's tracks, so their capacity is never
# counted. The route stops on overflow.
set_routing_layers -signal $signal_layers -clock $clock_layers
global_route -congestion_report_file $report_dir/7_grt_congestion.rpt -verbose

# REPAIR ON GLOBAL ROUTES
# Slew and load first, because most misses here are weak drivers on long routes. The route is
# then updated for the changed nets alone. Hold is left to the repair on the routed wires: its
# 1,442 buffers here added 100 router violations in the crowded western pair channel.
estimate_parasitics -global_routing
global_route -start_incremental

# The functional constraints hold the test controls at 0, which hides the slew of the scan_en
# tree from the repair, while sign-off checks it. The case is lifted for the load repair, as at
# placement.
set test_controls [get_ports {scan_en scan_mode}]
unset_case_analysis $test_controls
repair_design
set_case_analysis 0 $test_controls
repair_timing -setup -repair_tns 50
detailed_placement
global_route -end_incremental

# ANTENNAS
# The kit's technology LEF has no antenna rules, so this is expected to find none.
set antennas [check_antennas -report_file $report_dir/7_grt_antennas.txt]
if {$antennas > 0} {
    error "$antennas antenna violations after global route"
}

estimate_parasitics -global_routing
report_design_area
stage_figures 7_grt
stage_paths 7_grt

global_connect
save_stage 7_grt
