source [file join [file dirname [info script]] open.tcl]
source [file join [file dirname [info script]] .. common scan.tcl]
source [file join [file dirname [info script]] regions.tcl]

open_stage 4_scan
file mkdir $report_dir
set block [ord::get_db_block]

# UNIT REGIONS
set region_lines [create_unit_regions]
set report [open $report_dir/5_1_gplace_regions.txt w]
puts $report [join $region_lines \n]
close $report
puts [join $region_lines \n]

# FIRST PLACEMENT
# Wire length only, to give the chains their order.
global_placement -density $place_density -skip_io

# TIE CELLS
# Each tie cell of the netlist serves many loads across the die. Every load gets its own.
set tie_ports [dict create]
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {[string match TIE* $master]} {
        dict set tie_ports $master/[[[$inst getFirstOutput] getMTerm] getName] 1
    }
}
foreach port [dict keys $tie_ports] {
    repair_tie_fanout $port
}

# SCAN CHAINS
proc bus_ports {name} {
    set ports [lmap port [get_ports $name\[*\]] {get_full_name $port}]
    return [lsort -dictionary $ports]
}
set flops [scan_flops_of_clock $scan_clock]
scan_stitch $flops [bus_ports $scan_in_ports] [bus_ports $scan_out_ports] {} $scan_out_gate \
    $report_dir/scan_chains.txt
global_connect
puts "scan: [llength $flops] flops in $scan_chains chains"

# TIMING-DRIVEN PLACEMENT
# Routability-driven too, for the room that wires over the bank columns need, where M1 to M4
# are blocked.
global_placement -timing_driven -routability_driven -incremental -density $place_density

# The fences are dropped once the units stand, so that buffers of the later repairs can go
# next to the cells they serve, inside a fence or not.
remove_unit_regions
estimate_parasitics -placement

# PORT BUFFERS AND ELECTRICAL REPAIR
# The functional constraints hold the test controls at 0, and a port under case analysis gets
# no buffer and keeps all its loads in the repair. The case is lifted for both, so that
# scan_en gets its tree.
set test_controls [get_ports {scan_en scan_mode}]
unset_case_analysis $test_controls
buffer_ports
repair_design
set_case_analysis 0 $test_controls

estimate_parasitics -placement
report_design_area
report_worst_slack -max -digits 1
report_tns -max -digits 1

save_stage 5_1_gplace
