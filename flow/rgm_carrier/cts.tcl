source [file join [file dirname [info script]] open.tcl]
source [file join [file dirname [info script]] measure.tcl]

open_stage 5_2_dplace $timing_corners
set_thread_count $route_threads
file mkdir $report_dir
set block [ord::get_db_block]
set clock_net [[$block findBTerm clk] getNet]

# SRAM CLOCK GATES
# Each macro clock pin has a clock gate of its own. The tree builder would hang the gates on a
# tree of their own, clocked far ahead of the flops, so they are taken off the net for the build.
# Each gate is then fed from the same net as the leaf buffer of the nearest ungated flop and
# stands beside its macro's clock pin, so that it takes the place of one leaf buffer and the macro
# is clocked with the flops.
proc feeds_macro {inst} {
    set output [$inst findITerm GCLK]
    if {$output eq "NULL" || [$output getNet] eq "NULL"} {
        return 0
    }
    foreach iterm [[$output getNet] getITerms] {
        if {[[[$iterm getInst] getMaster] isBlock]} {
            return 1
        }
    }
    return 0
}

proc macro_pin_of {inst} {
    foreach iterm [[[$inst findITerm GCLK] getNet] getITerms] {
        if {[[[$iterm getInst] getMaster] isBlock]} {
            return $iterm
        }
    }
}

set macro_gates [dict create]
set ungated_flops [list]
foreach iterm [$clock_net getITerms] {
    set inst [$iterm getInst]
    set master [$inst getMaster]
    if {[$master isBlock]} {
        error "cts: [$inst getName] has its clock pin on the clock net, with no gate"
    } elseif {[string match ICG* [$master getName]]} {
        if {[feeds_macro $inst]} {
            dict set macro_gates $inst $iterm
            $iterm disconnect
        }
    } else {
        lappend ungated_flops $iterm
    }
}
puts "cts: [dict size $macro_gates] macro clock gates off the tree, [llength $ungated_flops] ungated flops"

# TREE
# LVT buffers, the tree's skew held below the port registers' bar of 30 ps.
set_wire_rc -clock -layer M5
clock_tree_synthesis \
    -root_buf BUFx12_ASAP7_75t_L \
    -buf_list {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L} \
    -max_skew 20

proc pin_location {iterm} {
    lassign [$iterm getAvgXY] found x y
    if {!$found} {
        set box [[$iterm getInst] getBBox]
        return [list [$box xCenter] [$box yCenter]]
    }
    return [list $x $y]
}

dict for {gate iterm} $macro_gates {
    lassign [pin_location [macro_pin_of $gate]] x y
    set best ""
    set best_distance inf
    foreach flop $ungated_flops {
        lassign [pin_location $flop] flop_x flop_y
        set distance [expr {abs($flop_x - $x) + abs($flop_y - $y)}]
        if {$distance < $best_distance} {
            set best $flop
            set best_distance $distance
        }
    }
    foreach leaf_iterm [[$best getNet] getITerms] {
        if {[$leaf_iterm isOutputSignal]} {
            set leaf [$leaf_iterm getInst]
        }
    }
    set feed [[$leaf findITerm A] getNet]
    $iterm connect $feed
    $gate setLocation $x $y
    $gate setPlacementStatus PLACED
    puts [format "cts: %s from %s, beside %s" [$gate getName] [$feed getName] [$leaf getName]]
}
detailed_placement
global_connect

# CONSTRAINTS BEHIND THE TREE
# The port budgets count from the registers' mean clock arrival, which exists only now.
set ::clock_tree_built 1
read_sdc $sdc_func
set_propagated_clock [all_clocks]
estimate_parasitics -placement
report_clock_latency -digits 1
stage_figures 6_cts_tree

# REPAIR
set hold_margin 10.0
repair_timing -setup
repair_timing -hold -hold_margin $hold_margin
detailed_placement
check_placement -verbose

estimate_parasitics -placement
report_design_area
stage_figures 6_cts
stage_paths 6_cts

global_connect
save_stage 6_cts
