source [file join [file dirname [info script]] open.tcl]

open_stage 5_2_dplace {slow fast}

# The partitions' clock pins lose the early latency that placement gave them, because the tree
# builder balances them by the insertion delay of their timing views. Left on, it hid the tree
# from the timer and read 434 ps of hold misses.
foreach {name place orientation} $carrier_places {
    unset_clock_latency [get_pins $name/clk]
}

# CLOCK TREE
# The partitions' clock pins are sinks of the same trees as the top's registers, balanced by the
# insertion delay that their timing views give.
estimate_parasitics -placement
clock_tree_synthesis -buf_list $cts_buffers -root_buf $cts_root_buffer -max_skew $cts_max_skew

# PORT BUDGETS
# The constraints are read again now that the tree stands, so that each port delay counts from
# the registers' mean clock arrival.
set ::clock_tree_built 1
read_sdc $sdc_func
set_propagated_clock [all_clocks]
estimate_parasitics -placement
report_stage tree

# PARTITION CLOCK PINS
# The tree builder balances a partition's clock pin by the latest register of its timing view, which
# leaves the partitions' registers about 70 ps ahead of the top's at the slow corner. The paths out
# of the partitions then take hold buffers that setup pays for. Buffers in front of each clock pin
# bring the pin's arrival plus the partition's mean insertion up to the mean arrival of the top's
# own registers, within half a buffer.
proc mean_register_arrival {clock} {
    set sum 0.0
    set count 0
    foreach pin [all_registers -rise_clock [get_clocks $clock] -edge_triggered -clock_pins] {
        set cell [get_cells -of_objects $pin]
        if {[get_property $cell is_macro]} {
            continue
        }
        set sum [expr {$sum + [get_property $pin arrival_max_rise]}]
        incr count
    }
    return [expr {$sum / $count}]
}

set top_mean [mean_register_arrival clk]
foreach {name place orientation} $carrier_places {
    set pin [get_pins $name/clk]
    set before [get_property $pin arrival_max_rise]
    set added 0
    while {$added < $carrier_clock_buffers_max} {
        set gap [expr {$top_mean - [get_property $pin arrival_max_rise] - $carrier_clock_insertion}]
        if {$gap < $carrier_clock_step / 2} {
            break
        }
        set buffer [insert_buffer -buffer_cell $carrier_clock_buffer -load_pins $pin \
            -buffer_name ${name}_clock_delay -net_name ${name}_clock_delay]
        set_dont_touch $buffer
        incr added
        estimate_parasitics -placement
    }
    puts [format "partition clock %s: pin %.1f ps, now %.1f ps, %d buffers, registers' mean %.1f ps" \
        $name $before [get_property $pin arrival_max_rise] $added $top_mean]
}
report_stage tree_balanced

# REPAIR
# As at placement, the design-rule repair sees the test controls without their case, on wires
# estimated again.
unset_case_analysis [get_ports $test_controls]
estimate_parasitics -placement
repair_design -slew_margin $slew_margin
set_case_analysis 0 [get_ports $test_controls]

# CONSTANT CELLS
# Cells whose output the functional case holds constant lie on no timed path, so later timing
# repair would shrink them or take them out, and their slew would grow again. They are held as
# they stand now.
set held 0
foreach cell [get_cells *] {
    foreach pin [get_pins -quiet -of_objects $cell -filter "direction == output"] {
        if {[sta::pin_sim_logic_value $pin] in {0 1}} {
            set_dont_touch $cell
            incr held
            break
        }
    }
}
puts "constant cells: $held held"
repair_timing -setup
repair_timing -hold -hold_margin $hold_margin

# LEGALIZATION
detailed_placement
check_placement

# REPORTS
estimate_parasitics -placement
report_design_area
report_port_buffers
report_design_limits -placement
report_stage 6_cts

save_stage 6_cts
