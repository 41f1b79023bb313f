source [file join [file dirname [info script]] open.tcl]

# Static drop of both rails on the placed database, at the typical corner with the tool's
# default activity, fed along the M6 straps. An estimate until the routed database and the
# workload's activity are used.
open_stage [input_path IR_SOURCE 5_2_dplace] typical
file mkdir $report_dir
estimate_parasitics -placement

set report [open $report_dir/ir.txt w]
foreach net {VDD VSS} {
    with_output_to_variable text {
        analyze_power_grid -net $net -source_type STRAPS -voltage_file $report_dir/ir_$net.csv
    }
    puts $text
    if {![regexp {Percentage drop\s*:\s*([0-9.]+)} $text -> percent]} {
        error "no drop in the report of $net"
    }
    puts $report "${net}_drop_pct $percent"
    puts "ir: $net drops $percent%"
}
close $report
