source [file join [file dirname [info script]] open.tcl]

open_stage 5_1_gplace
estimate_parasitics -placement

proc output_net {cell} {
    return [get_nets -of_objects [get_pins -of_objects $cell -filter "direction == output"]]
}

# Loads reached through buffers, and those buffers.
proc tree_of {net} {
    set loads {}
    set buffers {}
    foreach pin [get_pins -quiet -of_objects $net -filter "direction == input"] {
        set cell [get_cells -of_objects $pin]
        if {[is_buffer $cell]} {
            lassign [tree_of [output_net $cell]] below inside
            lappend loads {*}$below
            lappend buffers $cell {*}$inside
        } else {
            lappend loads $pin
        }
    }
    return [list $loads $buffers]
}

proc pin_place {pin} {
    set inst [sta::sta_to_db_inst [get_cells -of_objects $pin]]
    set box [$inst getBBox]
    return [list [um [expr {([$box xMin] + [$box xMax]) / 2}]] [um [expr {([$box yMin] + [$box yMax]) / 2}]]]
}

# Halves a list of {pin x y} across the longer side of its box until each part is small enough.
proc split_loads {loads limit} {
    if {[llength $loads] <= $limit} {
        return [list $loads]
    }
    set xs [lmap load $loads {lindex $load 1}]
    set ys [lmap load $loads {lindex $load 2}]
    set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
    set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
    set sorted [lsort -real -index [expr {$width >= $height ? 1 : 2}] $loads]
    set half [expr {[llength $sorted] / 2}]
    return [concat [split_loads [lrange $sorted 0 [expr {$half - 1}]] $limit] \
        [split_loads [lrange $sorted $half end] $limit]]
}

# Buffers the loads of a net in groups of neighbours, one buffer at the centre of each group, and
# the buffers in turn, level by level, until the driver has few enough loads.
proc plan_tree {net name} {
    set level 0
    set buffers {}
    while {1} {
        set loads [lmap pin [get_pins -of_objects $net -filter "direction == input"] \
            {list $pin {*}[pin_place $pin]}]
        if {[llength $loads] <= $::control_fanout} {
            return $buffers
        }
        incr level
        foreach group [split_loads $loads $::control_fanout] {
            set x 0.0
            set y 0.0
            foreach load $group {
                set x [expr {$x + [lindex $load 1] / [llength $group]}]
                set y [expr {$y + [lindex $load 2] / [llength $group]}]
            }
            lappend buffers [insert_buffer -buffer_cell $::control_buffer \
                -load_pins [lmap load $group {lindex $load 0}] -location [list $x $y] \
                -buffer_name ${name}_tree$level -net_name ${name}_tree$level]
        }
    }
}

# TEST CONTROL BUFFERS
# The buffers that synthesis and placement put on the test controls are taken out. Their trees
# are planned again once the ports have their own buffers.
foreach control $test_controls {
    lassign [tree_of [get_nets -of_objects [get_ports $control]]] loads buffers
    puts "control tree: $control has [llength $loads] loads behind [llength $buffers] buffers"
    if {[llength $buffers]} {
        remove_buffers $buffers
    }
}

# PORT BUFFERS
# buffer_ports leaves out the ports that the functional constraints hold constant (the test
# controls and the chain outputs of the top's own scan-out gates), so these get theirs one by one.
buffer_ports -inputs -outputs -buffer_cell $port_buffer
foreach port [unbuffered_ports] {
    set name [get_full_name $port]
    regsub -all {\W+} $name _ base
    insert_buffer -buffer_cell $port_buffer -net [get_full_name [get_nets -of_objects $port]] \
        -buffer_name ${base}_port -net_name ${base}_port
}
report_port_buffers

# Timing repair takes out buffers that it finds of no use, these too, so they are held.
set clock_ports [concat {*}[lmap clock [all_clocks] {get_full_name [get_property $clock sources]}]]
foreach port [get_ports -filter "direction == input || direction == output"] {
    set cells [get_cells -quiet -of_objects [get_pins -quiet -of_objects [get_nets -of_objects $port]]]
    if {[get_full_name $port] ni $clock_ports && [llength $cells]} {
        set_dont_touch $cells
    }
}

# CONTROL TREES
# The buffers are held, since timing repair would take out what it finds on a constant net.
foreach control $test_controls {
    set port_buffer_cell [get_cells -of_objects [get_pins -of_objects [get_nets -of_objects [get_ports $control]]]]
    set buffers [plan_tree [output_net $port_buffer_cell] $control]
    if {[llength $buffers]} {
        set_dont_touch $buffers
    }
    puts "control tree: [llength $buffers] buffers planned on $control"
}

# DESIGN RULES
# The case on the test controls is lifted for the repair, and the wires are estimated again,
# because the estimate leaves out the nets that the case holds constant.
unset_case_analysis [get_ports $test_controls]
estimate_parasitics -placement
repair_design -slew_margin $slew_margin
set_case_analysis 0 [get_ports $test_controls]

# SETUP
repair_timing -setup

# LEGALIZATION
detailed_placement
check_placement

# REPORTS
estimate_parasitics -placement
report_design_area
report_port_buffers
report_design_limits -placement
report_worst_slack -max
report_tns
report_checks -path_delay max -group_path_count 20 -format end
foreach group {clk pclk asynchronous {path delay}} {
    set paths [find_timing_paths -path_group $group -path_delay max -group_path_count 100000 -sort_by_slack]
    if {$paths eq {}} {
        puts "setup $group: no paths"
        continue
    }
    set total 0.0
    foreach path $paths {
        set total [expr {$total + min(0.0, [get_property $path slack])}]
    }
    puts [format "setup %s: WNS %.1f ps, TNS %.1f ps, goal WNS %.1f ps" $group \
        [get_property [lindex $paths 0] slack] $total $wns_goal]
}

# STATION ORDER
# Rank correlation between the height of each station bit and that of the partition pin it
# meets; 1 means the bits stand in the pins' order.
proc ranks {values} {
    set order [lsort -real -indices $values]
    set rank [lrepeat [llength $values] 0]
    set position 0
    foreach index $order {
        lset rank $index $position
        incr position
    }
    return $rank
}

set block [ord::get_db_block]
foreach {kind pattern bus} $station_order {
    set flop_y {}
    foreach inst [$block getInsts] {
        if {[regexp $pattern [string map {\\ {}} [$inst getName]] all carrier bit]} {
            lassign [$inst getLocation] x y
            dict set flop_y $carrier $bit $y
        }
    }
    foreach {name place orientation} $carrier_places {
        set carrier [string range $name end end]
        set pin_heights {}
        set flop_heights {}
        foreach iterm [[$block findInst $name] getITerms] {
            if {[regexp "^${bus}\\\[(\\d+)\\\]\$" [[$iterm getMTerm] getName] all bit] && \
                [dict exists $flop_y $carrier $bit]} {
                lassign [$iterm getAvgXY] ok x y
                lappend pin_heights $y
                lappend flop_heights [dict get $flop_y $carrier $bit]
            }
        }
        set count [llength $pin_heights]
        if {$count < 2} {
            error "no $kind station bits of $name found for $bus"
        }
        set sum 0.0
        foreach a [ranks $pin_heights] b [ranks $flop_heights] {
            set sum [expr {$sum + ($a - $b) ** 2}]
        }
        set rho [expr {1.0 - 6.0 * $sum / ($count * ($count * $count - 1.0))}]
        puts [format "station order: %s station of %s (%s), %d bits, rank correlation %.2f" \
            $kind $name $place $count $rho]
    }
}

# GRID ESTIMATE
# Cells take their power at the default activity, and each partition its own sign-off figure.
# The platform gives M8 and M9 no resistance.
set_layer_rc -layer M8 -resistance $m8_resistance
set_layer_rc -layer M9 -resistance $m9_resistance
foreach {name place orientation} $carrier_places {
    set_pdnsim_inst_power -inst $name -power $carrier_power
}
foreach net {VDD VSS} {
    analyze_power_grid -net $net -vsrc $build_dir/3_pdn.$net.sources \
        -voltage_file $build_dir/5_2_dplace.$net.voltage.csv
}

save_stage 5_2_dplace

# NETLIST FOR EQUIVALENCE
write_verilog $::build_dir/5_2_dplace.v
