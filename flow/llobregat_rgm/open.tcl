source [file join [file dirname [info script]] settings.tcl]

proc read_lefs {} {
    read_lef $::tech_lef
    foreach lef $::cell_lefs {
        read_lef $lef
    }
    read_lef $::carrier_lef
}

# Each file is named, as in synthesis. A pattern finds two equal copies of the fast RVT SIMPLE
# library and reads it twice.
set cell_releases {AO 211120 INVBUF 220122 OA 211120 SIMPLE 211120}

proc read_libraries {{corner {}}} {
    set lib_dir $::platform_dir/lib/NLDM
    set tag [expr {$corner eq "fast" ? "FF" : "SS"}]
    set scene [expr {$corner eq {} ? {} : [list -corner $corner]}]
    foreach vt $::vt_list {
        dict for {group release} $::cell_releases {
            read_liberty {*}$scene $lib_dir/asap7sc7p5t_${group}_${vt}_${tag}_nldm_$release.lib.gz
        }
        read_liberty {*}$scene $lib_dir/asap7sc7p5t_SEQ_${vt}_${tag}_nldm_220123.lib
    }
    read_liberty {*}$scene [expr {$corner eq "fast" ? $::carrier_lib_fast : $::carrier_lib_slow}]
}

# The database holds the LEF views, so a later stage reads Liberty only. From the clock tree on
# both corners are read, so that hold is repaired at the fast one too. Once the tree stands, port
# budgets count from the registers' mean clock arrival.
proc open_stage {stage {corners {}} {tree_built 0}} {
    set_thread_count $::threads
    if {$corners eq {}} {
        read_libraries
    } else {
        define_corners {*}$corners
        foreach corner $corners {
            read_libraries $corner
        }
    }
    set ::clock_tree_built $tree_built
    read_db $::build_dir/$stage.odb
    read_sdc $::sdc_func
    source $::platform_dir/setRC.tcl
    set_routing_layers -signal $::signal_layers -clock $::clock_layers
    set_dont_use $::dont_use
    if {$tree_built} {
        set_propagated_clock [all_clocks]
        return
    }

    # Until the top's tree exists its registers are clocked ideally, so each partition's clock pin
    # is taken early by the partition's own insertion delay, as the balanced tree will have it.
    if {$::carrier_clock_insertion != 0.0} {
        foreach {name place orientation} $::carrier_places {
            set_clock_latency [expr {-$::carrier_clock_insertion}] [get_pins $name/clk]
        }
    }
}

# Setup and hold at both corners, the tree's latency at the registers and at each partition's
# clock pin.
proc report_stage {stage} {
    file mkdir $::build_dir/reports
    set figures [open $::build_dir/reports/$stage.txt w]
    foreach corner {slow fast} {
        set setup_wns [worst_slack -max -corner $corner]
        set setup_tns [total_negative_slack -max -corner $corner]
        set hold_wns [worst_slack -min -corner $corner]
        set hold_tns [total_negative_slack -min -corner $corner]
        puts [format "%s %s: setup WNS %.1f ps, TNS %.1f ps, hold WNS %.1f ps, TNS %.1f ps" \
            $stage $corner $setup_wns $setup_tns $hold_wns $hold_tns]
        foreach {name value} [list setup_wns_ps $setup_wns setup_tns_ps $setup_tns \
                hold_wns_ps $hold_wns hold_tns_ps $hold_tns] {
            puts $figures [format "%-6s %-24s %.1f" $corner $name $value]
        }
    }
    close $figures
    report_checks -path_delay max -corner slow -group_path_count 10 -format end
    report_checks -path_delay min -corner fast -group_path_count 5 -format end
    if {!$::clock_tree_built} {
        return
    }
    foreach corner {slow fast} {
        report_clock_latency -corner $corner -digits 1
        report_clock_skew -corner $corner -digits 1
        foreach {name place orientation} $::carrier_places {
            report_arrival -scene $corner -digits 1 $name/clk
        }
    }
}

proc is_buffer {cell} {
    return [get_property [get_lib_cells -of_objects $cell] is_buffer]
}

# Ports whose net meets anything but one buffer. An unread input meets nothing and needs none.
proc unbuffered_ports {} {
    set clock_ports [lsort -unique [concat {*}[lmap clock [all_clocks] {get_full_name [get_property $clock sources]}]]]
    set found {}
    foreach port [get_ports -filter "direction == input || direction == output"] {
        if {[get_full_name $port] in $clock_ports} {
            continue
        }
        set cells [get_cells -quiet -of_objects [get_pins -quiet -of_objects [get_nets -quiet -of_objects $port]]]
        if {[llength $cells] > 1 || ([llength $cells] == 1 && ![is_buffer $cells])} {
            lappend found $port
        }
    }
    return $found
}

proc report_port_buffers {} {
    set unbuffered [lmap port [unbuffered_ports] {get_full_name $port}]
    puts "port buffers: [llength $unbuffered] ports meet logic with no buffer $unbuffered"
}

# Slew and load limits with the case on the test controls lifted, since the timer gives a
# constant net no slew. The placement estimate leaves such nets without wires too, so it is made
# again where one is given.
proc report_design_limits {{estimate {}}} {
    unset_case_analysis [get_ports $::test_controls]
    if {$estimate ne {}} {
        estimate_parasitics $estimate
    }
    report_check_types -max_slew -max_capacitance -digits 1
    report_check_types -max_slew -max_capacitance -max_fanout -violators -digits 1
    set_case_analysis 0 [get_ports $::test_controls]
}

proc um {dbu} {
    return [expr {double($dbu) / [[ord::get_db_tech] getDbUnitsPerMicron]}]
}

# Written under a temporary name first, so that a failed run leaves no stage behind.
proc save_stage {stage} {
    file mkdir $::build_dir
    write_db $::build_dir/$stage.odb.partial
    write_def $::build_dir/$stage.def.partial
    file rename -force $::build_dir/$stage.def.partial $::build_dir/$stage.def
    file rename -force $::build_dir/$stage.odb.partial $::build_dir/$stage.odb
}
