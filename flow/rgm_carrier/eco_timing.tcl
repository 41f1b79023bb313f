# ECO OF RELEASE 1.1, THIRD STAGE: REPAIR ON THE ROUTED WIRES, FILL AND FINAL DATABASE
# Setup is repaired on extracted wires. Every cell of release 1.0 stays locked where it stands and
# keeps its size. Fill and the final views follow as in the
# release's own finish.
source [file join [file dirname [info script]] open.tcl]
source [file join [file dirname [info script]] measure.tcl]

set ::clock_tree_built 1
set start_def [input_path ECO_START_DEF build/rgm_carrier/final.def]
open_stage 10_2_eco_route $timing_corners
set_thread_count $route_threads
set_propagated_clock [all_clocks]
set_routing_layers -signal $signal_layers -clock $clock_layers
file mkdir $report_dir
set block [ord::get_db_block]
set extraction [list -ext_model_file $platform_dir/rcx_patterns.rules]

proc violation_count {report} {
    set file [open $report]
    set count [regexp -all -line {^violation type:} [read $file]]
    close $file
    return $count
}

# A resized cell changes its pins' shapes, so its master is part of each net's signature.
proc net_signature {net} {
    set pins {}
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        lappend pins "[$inst getName]/[[$iterm getMTerm] getName] [[$inst getMaster] getName]"
    }
    foreach bterm [$net getBTerms] {
        lappend pins [$bterm getName]
    }
    return [lsort $pins]
}

# START CELLS
# Names and places as release 1.0's DEF gives them, fill cells left out.
set start_place [dict create]
set file [open $start_def]
set in_components 0
while {[gets $file line] >= 0} {
    if {[string match "COMPONENTS *" $line]} {
        set in_components 1
    } elseif {[string match "END COMPONENTS*" $line]} {
        break
    } elseif {$in_components && [regexp {^\s*-\s+(\S+)\s+(\S+)} $line -> name master]} {
        if {![string match FILLER* $master]} {
            dict set start_place [string map {\\ {}} $name] 1
        }
    }
}
close $file
set held_cells {}
set new_cells {}
set place [dict create]
foreach inst [$block getInsts] {
    if {[dict exists $start_place [string map {\\ {}} [$inst getName]]]} {
        lappend held_cells $inst
        dict set place [$inst getName] [list {*}[$inst getLocation] [$inst getOrient] [$inst getPlacementStatus]]
    } else {
        lappend new_cells $inst
    }
}
set file [open $report_dir/10_1_eco_removed.txt]
set removed [llength [split [string trim [read $file]] \n]]
close $file
if {[llength $held_cells] != [dict size $start_place] - $removed} {
    error "eco: [llength $held_cells] start cells found, against [dict size $start_place] less $removed removed"
}
puts "eco: [llength $held_cells] start cells held, [llength $new_cells] cells of the ECO"

# BEFORE
extract_parasitics -for_timing {*}$extraction
report_checks -path_delay max -to [get_pins u_out_format.rounded*/D] -group_path_count 5 -digits 1 \
    > $report_dir/10_3_eco_timing_cones_before.txt

# REPAIR
# Start cells are held, but every net may take buffers. Detailed routing of the ECO detours some
# nets between start cells around the new ones, and those paths need repair too (a corner-turn
# net on a BUFx3 took 261 ps).
set routed [dict create]
foreach net [$block getNets] {
    if {![$net isSpecial]} {
        dict set routed [$net getName] [net_signature $net]
    }
}
foreach inst $held_cells {
    $inst setDoNotTouch 1
    if {[$inst getPlacementStatus] eq "PLACED"} {
        $inst setPlacementStatus LOCKED
    }
}

# The partition's timing view takes its clock's minimum period from the worst path inside, so a
# slack that only just meets gives the top a minimum period over the clock's (-0.2 ps at +0.2 ps).
# The repair therefore aims at a margin.
set setup_margin 10.0           ;# ps
global_route -start_incremental
set last_wns [sta::worst_slack -max]
for {set call 1} {$call <= 4} {incr call} {
    repair_timing -setup -repair_tns 100 -setup_margin $setup_margin
    set wns [sta::worst_slack -max]
    puts [format "eco: setup repair call %d, worst slack %.1f ps" $call $wns]
    if {$wns >= $setup_margin || $wns <= $last_wns} {
        break
    }
    set last_wns $wns
}
detailed_placement
global_route -end_incremental

foreach inst $held_cells {
    $inst setDoNotTouch 0
    set status [lindex [dict get $place [$inst getName]] 3]
    $inst setPlacementStatus $status
}
check_placement -verbose

set moved 0
foreach inst $held_cells {
    if {[list {*}[$inst getLocation] [$inst getOrient] [$inst getPlacementStatus]] ne [dict get $place [$inst getName]]} {
        puts "eco: moved [$inst getName]"
        incr moved
    }
}
if {$moved > 0} {
    error "eco: $moved start cells moved"
}

# WIRES OF CHANGED NETS
set rerouted 0
foreach net [$block getNets] {
    set name [$net getName]
    if {[dict exists $routed $name] && [net_signature $net] ne [dict get $routed $name]} {
        if {[$net getWire] ne "NULL"} {
            odb::dbWire_destroy [$net getWire]
        }
        incr rerouted
    }
}
puts "eco: $rerouted nets lose their wires"

# DETAILED ROUTE
set drc_report $report_dir/10_3_eco_timing_drc.rpt
set route_options [list -output_drc $drc_report -droute_end_iter 64 -verbose 1]
detailed_route {*}$route_options
set count [violation_count $drc_report]
puts "eco: the route leaves $count violations"
for {set call 2} {$call <= 4 && $count > 0} {incr call} {
    detailed_route {*}$route_options
    set last $count
    set count [violation_count $drc_report]
    puts "eco: call $call leaves $count violations"
    if {$count >= $last} {
        break
    }
}

# FILL
set fillers [lmap vt {L R SL} {list FILLERxp5_ASAP7_75t_$vt FILLER_ASAP7_75t_$vt}]
filler_placement [concat {*}$fillers]
global_connect
check_placement -verbose
detailed_route -check_only -output_drc $report_dir/10_3_eco_fill_violations.rpt
puts "eco: [violation_count $report_dir/10_3_eco_fill_violations.rpt] router violations after fill"
save_stage 10_3_eco_timing

# FINAL VIEWS
save_stage final
write_verilog $build_dir/final.v.partial
file rename -force $build_dir/final.v.partial $build_dir/final.v

# TIMING ON THE ROUTED WIRES
extract_parasitics -for_timing {*}$extraction
stage_figures 10_3_eco_timing
stage_paths 10_3_eco_timing
report_checks -path_delay max -to [get_pins u_out_format.rounded*/D] -group_path_count 5 -digits 1 \
    > $report_dir/10_3_eco_timing_cones.txt
