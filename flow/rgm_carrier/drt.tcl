source [file join [file dirname [info script]] open.tcl]
source [file join [file dirname [info script]] measure.tcl]

set ::clock_tree_built 1
open_stage 7_grt $timing_corners
set_thread_count $route_threads
file mkdir $report_dir

# DETAILED ROUTE
# Every call is bounded by iterations and rounds, never by wall time, so that a build repeats
# at the pinned thread count whatever the machine's load.
proc violation_count {report} {
    set file [open $report]
    set count [regexp -all -line {^violation type:} [read $file]]
    close $file
    return $count
}

set drc_report $report_dir/8_drt_drc.rpt
set route_options [list -output_drc $drc_report -droute_end_iter 64 -verbose 1]
detailed_route {*}$route_options
set count [violation_count $drc_report]
puts "drt: the first call leaves $count violations"

# REPAIR ON ROUTED WIRES
# Nets led round the bank columns are still far longer than their global routes foretold.
# OpenROAD has no repair on routed wires, so the step is taken from the tool folder where the
# router offers it. The repair goes on routing as it works, and must follow the first call
# directly, because after several calls that stopped gaining it found the route too far from
# closing and repaired nothing.
set extraction [list -ext_model_file $platform_dir/rcx_patterns.rules]
# Hold inside a block reads a few ps worse when timed flat, and sign-off times a pin's hold
# against its own register nearest the mean clock arrival, about 6 ps earlier than the flow's.
# The scan inputs that reach gated operand registers, whose clock comes late, need both.
set hold_margin 10.0            ;# ps
if {[info exists ::env(LAYOUT_STEPS)]} {
    source $::env(LAYOUT_STEPS)
    repair_routed_wires $extraction [list -output_drc $drc_report] $hold_margin
    puts "drt: the repair leaves [violation_count $drc_report] violations"
} else {
    # The router returns once a call stops gaining, and a further call goes on from there.
    set last $count
    for {set call 2} {$call <= 8 && $count > 0} {incr call} {
        detailed_route {*}$route_options
        set count [violation_count $drc_report]
        puts "drt: call $call leaves $count violations"
        if {$count >= $last} {
            break
        }
        set last $count
    }
}

# The database is saved before extraction, which drops the router's patches.
save_stage 8_drt

set_propagated_clock [all_clocks]
extract_parasitics -for_timing {*}$extraction
stage_figures 8_drt
stage_paths 8_drt
