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
