source [file join [file dirname [info script]] open.tcl]

open_stage 5_1_gplace

# DESIGN RULES
# scan_en is held at 0 by case analysis in functional mode, and repair leaves a constant net as
# it is. The case is lifted for the repair, so that the enable of every scan flop gets its tree.
estimate_parasitics -placement
unset_case_analysis [get_ports scan_en]
repair_design
set_case_analysis 0 [get_ports scan_en]

# SETUP
repair_timing -setup

# LEGALIZATION
detailed_placement
check_placement

# REPORTS
estimate_parasitics -placement
report_design_area
report_worst_slack -max
report_tns
report_checks -path_delay max -group_path_count 20 -format end
foreach group {clk pclk} {
    set worst 0.0
    set total 0.0
    foreach path [find_timing_paths -path_group $group -path_delay max -group_path_count 100000 -slack_max 0] {
        set slack [get_property $path slack]
        set worst [expr {min($worst, $slack)}]
        set total [expr {$total + $slack}]
    }
    puts [format "setup %s: WNS %.1f ps, TNS %.1f ps, goal WNS %.1f ps" $group $worst $total $wns_goal]
}

save_stage 5_2_dplace
