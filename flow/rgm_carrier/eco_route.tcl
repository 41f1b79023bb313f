# ECO OF RELEASE 1.1, SECOND STAGE: DETAILED ROUTE
# The router routes the nets that lost their wires in the first stage and the new nets, and
# keeps the rest.
source [file join [file dirname [info script]] open.tcl]
source [file join [file dirname [info script]] measure.tcl]

set ::clock_tree_built 1
open_stage 10_1_eco_place $timing_corners
set_thread_count $route_threads
set_propagated_clock [all_clocks]
set_routing_layers -signal $signal_layers -clock $clock_layers
file mkdir $report_dir

proc violation_count {report} {
    set file [open $report]
    set count [regexp -all -line {^violation type:} [read $file]]
    close $file
    return $count
}

# DETAILED ROUTE
# Bounded by iterations and calls, never by wall time, so that the stage repeats.
set drc_report $report_dir/10_2_eco_route_drc.rpt
set route_options [list -output_drc $drc_report -droute_end_iter 64 -verbose 1]
detailed_route {*}$route_options
set count [violation_count $drc_report]
puts "eco: the first call leaves $count violations"
set last $count
for {set call 2} {$call <= 4 && $count > 0} {incr call} {
    detailed_route {*}$route_options
    set count [violation_count $drc_report]
    puts "eco: call $call leaves $count violations"
    if {$count >= $last} {
        break
    }
    set last $count
}

save_stage 10_2_eco_route

extract_parasitics -for_timing -ext_model_file $platform_dir/rcx_patterns.rules
stage_figures 10_2_eco_route
stage_paths 10_2_eco_route
report_checks -path_delay max -to [get_pins u_out_format.rounded*/D] -group_path_count 5 -digits 1 \
    > $report_dir/10_2_eco_route_cones.txt
