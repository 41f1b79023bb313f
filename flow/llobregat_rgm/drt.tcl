source [file join [file dirname [info script]] open.tcl]

open_stage 7_grt {slow fast} 1
file mkdir $build_dir/reports

# DETAILED ROUTE
detailed_route -output_drc $build_dir/reports/8_drt_violations.rpt -droute_time_limit $route_time_limit
save_stage 8_drt

# REPORTS
# Extraction comes after the save, because it drops the router's patches.
extract_parasitics -for_timing -ext_model_file $platform_dir/rcx_patterns.rules
report_stage 8_drt
