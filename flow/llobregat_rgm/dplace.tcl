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

# GRID ESTIMATE
# Cells take their power at the default activity, and each partition the assumed density over
# its outline until its own figure is measured. The platform gives M8 and M9 no resistance.
set_layer_rc -layer M8 -resistance $m8_resistance
set_layer_rc -layer M9 -resistance $m9_resistance
foreach {name place orientation} $carrier_places {
    set box [[[ord::get_db_block] findInst $name] getBBox]
    set area [expr {double([$box xMax] - [$box xMin]) * ([$box yMax] - [$box yMin]) / 1e12}]
    set_pdnsim_inst_power -inst $name -power [expr {$carrier_power_density * $area}]
}
foreach net {VDD VSS} {
    analyze_power_grid -net $net -vsrc $build_dir/3_pdn.$net.sources \
        -voltage_file $build_dir/5_2_dplace.$net.voltage.csv
}

save_stage 5_2_dplace
