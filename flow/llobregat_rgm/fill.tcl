source [file join [file dirname [info script]] open.tcl]

open_stage 8_drt {slow fast} 1
file mkdir $build_dir/reports

# FILL
# Fillers of every threshold, without decaps, since a decap placed among routed wires can break
# their spacing.
filler_placement $fill_cells
global_connect
check_placement
detailed_route -check_only -output_drc $build_dir/reports/9_fill_violations.rpt
save_stage 9_fill

# FINAL VIEWS
save_stage final
write_verilog $build_dir/final.v

# REPORTS
extract_parasitics -for_timing -ext_model_file $platform_dir/rcx_patterns.rules
report_design_area
report_port_buffers
report_design_limits
report_stage final
