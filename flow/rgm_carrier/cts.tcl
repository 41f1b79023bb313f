source [file join [file dirname [info script]] open.tcl]
source [file join [file dirname [info script]] measure.tcl]

open_stage 5_2_dplace $timing_corners
set_thread_count $route_threads
file mkdir $report_dir
set block [ord::get_db_block]
set clock_net [[$block findBTerm clk] getNet]

# SRAM CLOCK PINS
# The tree builder would hang the macros on a tree of their own, clocked far ahead of the
# flops. Their clock pins are taken off the net for the build. Each macro then gets a buffer
# of its own beside the leaf buffer of the nearest ungated flop, fed from the same net, because
# the 25 fF of each macro clock pin would slow a leaf net that already drives its flops.
set macro_pins [dict create]
set ungated_flops [list]
foreach iterm [$clock_net getITerms] {
    set inst [$iterm getInst]
    if {[[$inst getMaster] isBlock]} {
        dict lappend macro_pins $inst $iterm
        $iterm disconnect
    } elseif {![string match ICG* [[$inst getMaster] getName]]} {
        lappend ungated_flops $iterm
    }
}
puts "cts: [dict size $macro_pins] macros off the tree, [llength $ungated_flops] ungated flops"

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

set macro_buffer [[ord::get_db] findMaster BUFx12_ASAP7_75t_L]
set index 0
dict for {macro iterms} $macro_pins {
    lassign [pin_location [lindex $iterms 0]] x y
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
    foreach iterm [[$best getNet] getITerms] {
        if {[$iterm isOutputSignal]} {
            set leaf [$iterm getInst]
        }
    }
    set feed [[$leaf findITerm A] getNet]

    set buffer [odb::dbInst_create $block $macro_buffer clkbuf_macro_$index]
    set net [odb::dbNet_create $block clknet_macro_$index]
    $net setSigType CLOCK
    [$buffer findITerm A] connect $feed
    [$buffer findITerm Y] connect $net
    foreach iterm $iterms {
        $iterm connect $net
    }
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    puts [format "cts: %s from %s, beside %s" [$macro getName] [$feed getName] \
        [$leaf getName]]
    incr index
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
