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

# No repair here. The route leads some nets over the bank columns, where only M5 and M6 are
# free, or round them, and a repair of those nets followed by a new route left overflow in
# the channels beside the columns in half of the tries.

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
