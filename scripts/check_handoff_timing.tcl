source flow/handoff/open.tcl

# The hand-off SDC, read without the sign-off command's procedures, must time every port as the project's own
# constraints did in the session that wrote it.
set mode $::env(HANDOFF_MODE)
set sdc [input_path CHECK_SDC $handoff_dir/$level.$mode.$corner.sdc]
set slacks $handoff_dir/checks/$level.$mode.$corner.slacks
set tolerance 0.05

read_libraries
read_db $build_dir/final.odb
read_spef $handoff_dir/${level}_$corner.spef
read_sdc $sdc

set file [open $slacks]
set rows [split [string trim [read $file]] \n]
close $file

set faults 0
set worst 0.0
foreach row $rows {
    lassign [split $row \t] name direction project_max project_min
    set port [get_ports -quiet $name]
    if {$port eq ""} {
        puts "FAIL $name: no such port"
        incr faults
        continue
    }
    foreach project [list $project_max $project_min] property {slack_max slack_min} {
        set handoff [get_property $port $property]
        if {$project eq "INF" || $handoff eq "INF"} {
            if {$project ne $handoff} {
                puts "FAIL $name $property: $handoff, project constraints $project"
                incr faults
            }
            continue
        }
        set difference [expr {abs($handoff - $project)}]
        set worst [expr {max($worst, $difference)}]
        if {$difference > $tolerance} {
            puts [format "FAIL %s %s: %.2f ps, project constraints %.2f ps" $name $property $handoff $project]
            incr faults
        }
    }
}
puts [format "%s: %d ports, slack within %.3f ps of the project's constraints, %d faults" \
    $sdc [llength $rows] $worst $faults]
if {$faults} {
    exit 1
}
