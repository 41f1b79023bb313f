source [file join [file dirname [info script]] open.tcl]

open_stage 6_cts {slow fast} 1
file mkdir $build_dir/reports
set block [ord::get_db_block]

# RESERVED M6 TRACKS
# The global router closes a gcell's whole layer to any obstruction in it, so it sees none of the
# partitions' reserved M6 tracks, and the spine's wires cannot step over to M7 above the
# partitions. For the global route the partitions take a copy of their views without the M6
# obstruction, and the M6 capacity over them is cut to the reserved share instead. They take
# their own views back before the stage is saved, so that detailed routing keeps to the tracks.
proc write_copy {text path} {
    file mkdir [file dirname $path]
    set file [open $path w]
    puts -nonewline $file $text
    close $file
}

proc read_text {path} {
    set file [open $path]
    set text [read $file]
    close $file
    return $text
}

set global_master ${carrier_master}_global
set view [read_text $carrier_lef]
set obs [string first "\n  OBS" $view]
set m6_strips {\n\s*LAYER M6 ;(?:\n\s*RECT\s[^\n]*)+}
if {$obs < 0 || ![regsub $m6_strips [string range $view $obs end] {} open_obs]} {
    error "no M6 obstruction in $carrier_lef"
}
set view [string map [list "MACRO $carrier_master\n" "MACRO $global_master\n" \
    "FOREIGN $carrier_master " "FOREIGN $global_master " "END $carrier_master\n" "END $global_master\n"] \
    [string range $view 0 [expr {$obs - 1}]]$open_obs]
write_copy $view $build_dir/views/$global_master.lef
read_lef $build_dir/views/$global_master.lef

foreach corner {slow fast} library [list $carrier_lib_slow $carrier_lib_fast] {
    set text [string map [list "cell (\"$carrier_master\")" "cell (\"$global_master\")"] [read_text $library]]
    if {![regsub {library \(([^)]*)\)} $text "library (\\1_global)" text]} {
        error "no library group in $library"
    }
    write_copy $text $build_dir/views/${global_master}_$corner.lib
    read_liberty -corner $corner $build_dir/views/${global_master}_$corner.lib
}

set master [[ord::get_db] findMaster $carrier_master]
foreach {name place orientation} $carrier_places {
    set inst [$block findInst $name]
    $inst swapMaster [[ord::get_db] findMaster $global_master]
    set box [$inst getBBox]
    set_global_routing_region_adjustment [list [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] \
        [um [$box yMax]]] -layer M6 -adjustment $reserved_m6_adjustment
}

# GLOBAL ROUTE
dict for {layer adjustment} $routing_adjustments {
    set_global_routing_layer_adjustment $layer $adjustment
}
global_route -congestion_report_file $build_dir/reports/7_grt_congestion.rpt -verbose
estimate_parasitics -global_routing
report_stage routed

# REPAIR ON ROUTED WIRES
global_route -start_incremental
repair_design
repair_timing -setup
repair_timing -hold -hold_margin $hold_margin
detailed_placement
global_route -end_incremental

# REPORTS
check_placement
estimate_parasitics -global_routing
report_design_area
report_stage 7_grt

foreach {name place orientation} $carrier_places {
    [$block findInst $name] swapMaster $master
}
save_stage 7_grt
