source [file join [file dirname [info script]] open.tcl]

set ::clock_tree_built 1
open_stage 8_2_drt_eco
file mkdir $report_dir

# FILL
# Filler cells alone, because decap cells added after routing can break spacing to wires.
set fillers [lmap vt {L R SL} {list FILLERxp5_ASAP7_75t_$vt FILLER_ASAP7_75t_$vt}]
filler_placement [concat {*}$fillers]
global_connect
check_placement -verbose

# ROUTER CHECK
# The violations left after fill, counted afresh, are the figure that the checks read.
set_thread_count $route_threads
detailed_route -check_only -output_drc $report_dir/9_fill_violations.rpt
save_stage 9_fill

# FINAL VIEWS
save_stage final
write_verilog $build_dir/final.v.partial
file rename -force $build_dir/final.v.partial $build_dir/final.v
