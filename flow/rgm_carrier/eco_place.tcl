# ECO OF RELEASE 1.1, FIRST STAGE: NEW CONES, PLACEMENT AND GLOBAL ROUTES
# Starts from release 1.0's routed partition (ECO_START). The cones of the registers that the
# patch changes are taken out, the cones of the patched netlist (ECO_CONES, written by
# scripts/eco_cones.py) are put in, and only the new cells are placed, with every start cell
# locked. Routes are updated incrementally. The database is build_dir/10_1_eco_place.
source [file join [file dirname [info script]] open.tcl]
source [file join [file dirname [info script]] measure.tcl]

set ::clock_tree_built 1
set start_db [input_path ECO_START build/rgm_carrier/final.odb]
set cones [input_path ECO_CONES $build_dir/eco_cones.tcl]
set new_prefix eco11_           ;# names of the cells and nets that the ECO adds

set_thread_count $route_threads
define_corners {*}$timing_corners
foreach corner $timing_corners {
    read_libraries $corner 1
}
read_db $start_db
read_sdc $sdc_func
source $platform_dir/setRC.tcl
set_dont_use $dont_use
set_propagated_clock [all_clocks]
set_routing_layers -signal $signal_layers -clock $clock_layers
file mkdir $report_dir

set block [ord::get_db_block]
set db [ord::get_db]

# A name as the netlist writes it: the database escapes brackets.
proc plain {name} {
    return [string map {\\ {}} $name]
}

# BEFORE
# The start's slack on its routed wires, for the record of worst paths before and after.
extract_parasitics -for_timing -ext_model_file $platform_dir/rcx_patterns.rules
stage_figures 10_0_eco_start
stage_paths 10_0_eco_start
report_checks -path_delay max -to [get_pins u_out_format.rounded*/D] -group_path_count 5 -digits 1 \
    > $report_dir/10_0_eco_start_cones.txt

# START STATE
# Every start cell with its placement status, and every net with its pins, so that the nets
# whose pins change lose their wires before detailed routing.
proc net_signature {net} {
    set pins {}
    foreach iterm [$net getITerms] {
        lappend pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
    }
    foreach bterm [$net getBTerms] {
        lappend pins [$bterm getName]
    }
    return [lsort $pins]
}

set start_status [dict create]
set start_place [dict create]
set instances [dict create]
foreach inst [$block getInsts] {
    dict set start_status [$inst getName] [$inst getPlacementStatus]
    dict set start_place [$inst getName] [list {*}[$inst getLocation] [$inst getOrient]]
    dict set instances [plain [$inst getName]] $inst
}
set start_nets [dict create]
foreach net [$block getNets] {
    if {[$net getWire] ne "NULL"} {
        dict set start_nets [$net getName] [net_signature $net]
    }
}
puts "eco: [dict size $start_status] start cells, [dict size $start_nets] routed nets"

remove_fillers
global_route -start_incremental

# PATCHED CONES
source $cones
puts "eco: [llength $eco_targets] registers, [llength $eco_cells] new cone cells,\
    [llength $eco_leaves] leaf nets"

proc find_instance {name} {
    if {![dict exists $::instances $name]} {
        error "eco: no instance $name in the start database"
    }
    return [dict get $::instances $name]
}

proc driver_of {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return [$iterm getInst]
        }
    }
    return ""
}

proc is_leaf {inst} {
    set master [$inst getMaster]
    return [expr {[$master isSequential] || [$master isBlock]}]
}

# OLD CONES
# The combinational cells in front of the changed registers' data inputs, back to registers,
# macros and ports, as the start database holds them (repair buffers included).
set old_cone [dict create]
set queue {}
foreach target $eco_targets {
    lassign $target name net_number
    set iterm [[find_instance $name] findITerm D]
    if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
        error "eco: $name has no connected D pin"
    }
    lappend queue [$iterm getNet]
}
while {[llength $queue] > 0} {
    set queue [lassign $queue net]
    set driver [driver_of $net]
    if {$driver eq "" || [is_leaf $driver] || [dict exists $old_cone [$driver getName]]} {
        continue
    }
    dict set old_cone [$driver getName] $driver
    foreach iterm [$driver getITerms] {
        if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
            lappend queue [$iterm getNet]
        }
    }
}
puts "eco: the old cones hold [dict size $old_cone] cells"

# The changed registers let go of their old cones, and every old cone cell that then drives
# nothing is removed, until none is left.
foreach target $eco_targets {
    [[find_instance [lindex $target 0]] findITerm D] disconnect
}
set removed {}
set changed 1
while {$changed} {
    set changed 0
    dict for {name inst} $old_cone {
        set loads 0
        foreach iterm [$inst getITerms] {
            if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} {
                continue
            }
            set net [$iterm getNet]
            incr loads [expr {[llength [$net getITerms]] - 1 + [llength [$net getBTerms]]}]
        }
        if {$loads > 0} {
            continue
        }
        set nets {}
        foreach iterm [$inst getITerms] {
            if {[$iterm getNet] ne "NULL" && ![[$iterm getNet] isSpecial]} {
                lappend nets [$iterm getNet]
            }
        }
        odb::dbInst_destroy $inst
        foreach net $nets {
            if {[llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0} {
                odb::dbNet_destroy $net
            }
        }
        lappend removed $name
        dict unset old_cone $name
        set changed 1
    }
}
puts "eco: [llength $removed] old cone cells removed, [dict size $old_cone] kept for other loads"
set file [open $report_dir/10_1_eco_removed.txt w]
puts $file [join [lsort $removed] \n]
close $file

# NEW CONES
# Cone nets are new; a leaf is the database's own net at the same register's output pin.
set nets [dict create]
foreach leaf $eco_leaves {
    lassign $leaf number kind name pin
    if {$kind ne "register"} {
        error "eco: leaf $number is a $kind ($name), which the stage does not connect"
    }
    set iterm [[find_instance $name] findITerm $pin]
    if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
        error "eco: leaf register $name has no connected pin $pin"
    }
    dict set nets $number [$iterm getNet]
}
proc cone_net {number} {
    if {![dict exists $::nets $number]} {
        set name $::new_prefix$number
        if {[$::block findNet $name] ne "NULL"} {
            error "eco: net $name exists already"
        }
        dict set ::nets $number [odb::dbNet_create $::block $name]
    }
    return [dict get $::nets $number]
}
set added {}
foreach cell $eco_cells {
    lassign $cell name master_name pins
    set master [$db findMaster $master_name]
    if {$master eq "NULL"} {
        error "eco: no master $master_name"
    }
    set new_name $new_prefix[string map {. _} $name]
    if {[$block findInst $new_name] ne "NULL"} {
        error "eco: instance $new_name exists already"
    }
    set inst [odb::dbInst_create $block $master $new_name]
    foreach connection $pins {
        lassign $connection pin number
        set iterm [$inst findITerm $pin]
        if {$iterm eq "NULL"} {
            error "eco: $master_name has no pin $pin"
        }
        $iterm connect [cone_net $number]
    }
    lappend added $inst
}
foreach target $eco_targets {
    lassign $target name number
    [[find_instance $name] findITerm D] connect [cone_net $number]
}
global_connect

# PLACEMENT
# Each new cell starts at the mean place of the cells it connects to, found by repeated averaging
# with the start cells held, then legalised with every start cell locked. Nets of more than
# max_pull pins are left out of the mean. They carry the shift's decode to every bit, and with them
# the whole cone collapsed onto one spot: 580 of 1,149 new cells in one 20 um square, 1,919
# violations after the first detailed route, and neighbours' nets detoured by up to 63 ps.
set max_pull 8
proc centre {inst} {
    set box [$inst getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2.0}] [expr {([$box yMin] + [$box yMax]) / 2.0}]]
}
set new_set [dict create]
foreach inst $added {
    dict set new_set [$inst getName] 1
}
set place [dict create]
set neighbours [dict create]
foreach inst $added {
    set list {}
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net isSpecial] || [llength [$net getITerms]] > $max_pull} {
            continue
        }
        foreach other [$net getITerms] {
            set other_inst [$other getInst]
            if {$other_inst ne $inst} {
                lappend list [$other_inst getName]
            }
        }
    }
    dict set neighbours [$inst getName] $list
}
set fixed [dict create]
dict for {name list} $neighbours {
    foreach other $list {
        if {![dict exists $new_set $other] && ![dict exists $fixed $other]} {
            dict set fixed $other [centre [$block findInst $other]]
        }
    }
}
if {[dict size $fixed] == 0} {
    error "eco: the new cones touch no start cell"
}
set mean_x 0.0
set mean_y 0.0
dict for {name point} $fixed {
    set mean_x [expr {$mean_x + [lindex $point 0]}]
    set mean_y [expr {$mean_y + [lindex $point 1]}]
}
set start_point [list [expr {$mean_x / [dict size $fixed]}] [expr {$mean_y / [dict size $fixed]}]]
foreach inst $added {
    dict set place [$inst getName] $start_point
}
for {set round 0} {$round < 50} {incr round} {
    set next [dict create]
    dict for {name list} $neighbours {
        set sum_x 0.0
        set sum_y 0.0
        set count 0
        foreach other $list {
            set point [expr {[dict exists $place $other] ? [dict get $place $other] : [dict get $fixed $other]}]
            set sum_x [expr {$sum_x + [lindex $point 0]}]
            set sum_y [expr {$sum_y + [lindex $point 1]}]
            incr count
        }
        dict set next $name [expr {$count ? [list [expr {$sum_x / $count}] [expr {$sum_y / $count}]] : [dict get $place $name]}]
    }
    set place $next
}
foreach inst $added {
    lassign [dict get $place [$inst getName]] x y
    set master [$inst getMaster]
    $inst setLocation [expr {round($x - [$master getWidth] / 2.0)}] [expr {round($y - [$master getHeight] / 2.0)}]
    $inst setPlacementStatus PLACED
}

proc lock_start_cells {} {
    dict for {name status} $::start_status {
        set inst [$::block findInst $name]
        if {$inst ne "NULL" && $status eq "PLACED"} {
            $inst setPlacementStatus LOCKED
        }
    }
}
proc unlock_start_cells {} {
    dict for {name status} $::start_status {
        set inst [$::block findInst $name]
        if {$inst ne "NULL" && $status eq "PLACED"} {
            $inst setPlacementStatus PLACED
        }
    }
}

# The start cells stay locked until the last legalisation, because repair also legalises the
# buffers that it adds and would shift their neighbours.
lock_start_cells
detailed_placement
global_route -end_incremental

# REPAIR
# Only the new cells and the nets that they touch may change: every start cell and every start
# net that the patch leaves alone is held.
estimate_parasitics -global_routing
report_checks -path_delay max -through [get_pins -of_objects [get_cells $new_prefix*]] \
    -group_path_count 5 -fields {fanout cap slew} -digits 1 > $report_dir/10_1_eco_new_cones_before_repair.txt
set held_cells {}
dict for {name status} $start_status {
    set inst [$block findInst $name]
    if {$inst ne "NULL"} {
        lappend held_cells $inst
        $inst setDoNotTouch 1
    }
}
set held_nets {}
foreach net [$block getNets] {
    set name [$net getName]
    if {[dict exists $start_nets $name] && [net_signature $net] eq [dict get $start_nets $name]} {
        lappend held_nets $net
        $net setDoNotTouch 1
    }
}
puts "eco: [llength $held_cells] start cells and [llength $held_nets] start nets held for repair"

global_route -start_incremental
repair_design
set last_wns [sta::worst_slack -max]
for {set call 1} {$call <= 4} {incr call} {
    repair_timing -setup -repair_tns 100
    set wns [sta::worst_slack -max]
    puts [format "eco: setup repair call %d, worst slack %.1f ps" $call $wns]
    if {$wns >= 0 || $wns <= $last_wns} {
        break
    }
    set last_wns $wns
}
detailed_placement
unlock_start_cells
global_route -end_incremental
foreach inst $held_cells {
    $inst setDoNotTouch 0
}
foreach net $held_nets {
    $net setDoNotTouch 0
}
check_placement -verbose

# CELLS THAT MOVED
# None may: each start cell must stand where it stood.
set moved {}
foreach inst $held_cells {
    if {[$inst getPlacementStatus] ne [dict get $start_status [$inst getName]]
            || [list {*}[$inst getLocation] [$inst getOrient]] ne [dict get $start_place [$inst getName]]} {
        lappend moved "[$inst getName] [dict get $start_place [$inst getName]] [dict get $start_status [$inst getName]]\
            -> [$inst getLocation] [$inst getOrient] [$inst getPlacementStatus]"
    }
}
foreach line $moved {
    puts "eco: moved $line"
}

# WIRES OF CHANGED NETS
# A start net whose pins changed loses its wires, and the detailed router routes it again.
set rerouted {}
foreach net [$block getNets] {
    set name [$net getName]
    if {[dict exists $start_nets $name] && [net_signature $net] ne [dict get $start_nets $name]} {
        if {[$net getWire] ne "NULL"} {
            odb::dbWire_destroy [$net getWire]
        }
        lappend rerouted $name
    }
}
set new_cells 0
foreach inst [$block getInsts] {
    if {![dict exists $start_status [$inst getName]]} {
        incr new_cells
    }
}
puts "eco: [llength $rerouted] start nets lose their wires; $new_cells cells added, [llength $removed] removed"
set file [open $report_dir/10_1_eco_rerouted.txt w]
puts $file [join [lsort $rerouted] \n]
close $file

estimate_parasitics -global_routing
stage_figures 10_1_eco_place
stage_paths 10_1_eco_place
report_checks -path_delay max -through [get_pins -of_objects [get_cells $new_prefix*]] \
    -group_path_count 5 -fields {fanout cap slew} -digits 1 > $report_dir/10_1_eco_new_cones.txt
global_connect
if {[llength $moved] > 0} {
    save_stage 10_1_eco_place.failed
    error "eco: [llength $moved] start cells moved or changed their placement status"
}
save_stage 10_1_eco_place
