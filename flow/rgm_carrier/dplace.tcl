source [file join [file dirname [info script]] open.tcl]

open_stage 5_1_gplace
file mkdir $report_dir

# LEGALISATION
detailed_placement
optimize_mirroring
improve_placement
check_placement -verbose

# TIMING
estimate_parasitics -placement
set slack [sta::time_sta_ui [sta::worst_slack_cmd max]]
set tns [sta::time_sta_ui [sta::total_negative_slack_cmd max]]

set report [open $report_dir/5_2_dplace.txt w]
puts $report [format "wns_ps %.1f" [expr {min(0.0, $slack)}]]
puts $report [format "worst_slack_ps %.1f" $slack]
puts $report [format "tns_ps %.1f" $tns]
puts $report [format "wns_goal_ps %.1f" $wns_goal]
close $report

report_design_area
report_worst_slack -max -digits 1
report_tns -max -digits 1
report_checks -path_delay max -group_path_count 20 -endpoint_path_count 1 -fields {fanout cap} \
    -digits 1 > $report_dir/5_2_dplace_paths.txt

save_stage 5_2_dplace

# NETLIST FOR EQUIVALENCE
write_verilog $::build_dir/5_2_dplace.v
