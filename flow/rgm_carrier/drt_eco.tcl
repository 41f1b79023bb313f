source [file join [file dirname [info script]] open.tcl]
source [file join [file dirname [info script]] measure.tcl]

set ::clock_tree_built 1
open_stage 8_drt $timing_corners
set_thread_count $route_threads
set_propagated_clock [all_clocks]
set_routing_layers -signal $signal_layers -clock $clock_layers
file mkdir $report_dir
set block [ord::get_db_block]

proc violation_count {report} {
    set file [open $report]
    set count [regexp -all -line {^violation type:} [read $file]]
    close $file
    return $count
}

# NETS AT THE LAST VIOLATIONS
# The router stops once a call no longer gains on the same few places. Those nets lose their
# wires and are routed again among the wires that stand, which gives the router room that its
# own calls keep. Supply nets and obstructions stay.
proc violating_nets {report} {
    set nets [dict create]
    set file [open $report]
    foreach line [split [read $file] \n] {
        if {![regexp {^\s*srcs:} $line]} {
            continue
        }
        foreach source [lrange $line 1 end] {
            if {[regexp {^net:(.+)$} $source -> name]} {
                dict set nets $name 1
            }
        }
    }
    close $file
    return [dict keys $nets]
}

set drc_report $report_dir/8_drt_drc.rpt
set start_count [violation_count $drc_report]
set ripped 0
foreach name [violating_nets $drc_report] {
    set net [$block findNet $name]
    if {$net eq "NULL" || [$net isSpecial] || [$net getSigType] in {POWER GROUND}} {
        continue
    }
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
        incr ripped
    }
}
puts "drt eco: $start_count violations, $ripped nets lose their wires"

# ROUTE
# Bounded by iterations and calls, never by wall time, so that the stage repeats.
set eco_report $report_dir/8_2_drt_eco_drc.rpt
set route_options [list -output_drc $eco_report -droute_end_iter 64 -verbose 1]
set last $start_count
for {set call 1} {$call <= 4} {incr call} {
    detailed_route {*}$route_options
    set count [violation_count $eco_report]
    puts "drt eco: call $call leaves $count violations"
    if {$count == 0 || $count >= $last} {
        break
    }
    set last $count
}

save_stage 8_2_drt_eco

extract_parasitics -for_timing -ext_model_file $platform_dir/rcx_patterns.rules
stage_figures 8_2_drt_eco
stage_paths 8_2_drt_eco
