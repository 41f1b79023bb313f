source [file join [file dirname [info script]] open.tcl]
source [file join [file dirname [info script]] measure.tcl]

set ::clock_tree_built 1
open_stage 7_grt $timing_corners
set_thread_count $route_threads
file mkdir $report_dir

# DETAILED ROUTE
# A route that has not closed in 45 minutes is stopped, and its violations are left in the report.
detailed_route -output_drc $report_dir/8_drt_drc.rpt -droute_time_limit 2700 -verbose 1

# The database is saved before extraction, which drops the router's patches.
save_stage 8_drt

set_propagated_clock [all_clocks]
extract_parasitics -for_timing -ext_model_file $platform_dir/rcx_patterns.rules
stage_figures 8_drt
stage_paths 8_drt
