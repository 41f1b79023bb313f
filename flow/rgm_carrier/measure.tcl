proc port_registers {} {
    set ports [all_inputs -no_clocks]
    set ports [lsearch -all -inline -not -regexp [lmap port $ports {get_full_name $port}] {^scan_(en|mode)$}]
    set registers [dict create]
    set inputs [get_fanout -from [get_ports $ports] -endpoints_only -only_cells]
    set outputs [get_fanin -to [all_outputs] -startpoints_only -only_cells]
    foreach inst [concat $inputs $outputs] {
        set name [get_full_name $inst]
        if {$name ne ""} {
            dict set registers $name 1
        }
    }
    return $registers
}

# One line per corner and figure. Clock figures are taken at the register clock pins, without
# macros and clock gates.
proc stage_figures {stage} {
    set text ""
    set arrivals [::clock_arrival::sinks clk]
    set port_registers [port_registers]
    if {[dict size $port_registers] == 0} {
        error "no registers found at the ports"
    }
    foreach corner $::timing_corners {
        set scene [sta::find_scene $corner]
        set lines [list \
            setup_wns_ps [sta::time_sta_ui [sta::worst_slack_scene $scene max]] \
            setup_tns_ps [sta::time_sta_ui [sta::total_negative_slack_scene_cmd $scene max]] \
            hold_wns_ps [sta::time_sta_ui [sta::worst_slack_scene $scene min]] \
            hold_tns_ps [sta::time_sta_ui [sta::total_negative_slack_scene_cmd $scene min]]]
        if {![dict exists $arrivals $corner]} {
            error "no clock arrivals at the $corner corner"
        }
        set pins [dict get $arrivals $corner]
        set latencies [dict values $pins]
        set mean [::clock_arrival::mean $pins]
        set port_offset 0.0
        dict for {pin latency} $pins {
            if {[dict exists $port_registers [get_full_name [$pin instance]]]} {
                set port_offset [expr {max($port_offset, abs($latency - $mean))}]
            }
        }
        lappend lines \
            clock_sinks [dict size $pins] \
            clock_latency_mean_ps $mean \
            clock_latency_min_ps [tcl::mathfunc::min {*}$latencies] \
            clock_latency_max_ps [tcl::mathfunc::max {*}$latencies] \
            port_register_offset_ps $port_offset
        foreach {name value} $lines {
            append text [format "%-6s %-24s %.1f\n" $corner $name $value]
        }
        with_output_to_variable skew {report_clock_skew -scenes $corner -digits 1}
        append text $skew\n
    }
    append text "port_registers [dict size $port_registers]\n"
    set file [open $::report_dir/$stage.txt w]
    puts -nonewline $file $text
    close $file
    puts $text
}

proc stage_paths {stage} {
    foreach corner $::timing_corners {
        report_checks -path_delay max -scenes $corner -group_path_count 20 -endpoint_path_count 1 \
            -fields {fanout cap slew} -digits 1 > $::report_dir/${stage}_setup_$corner.txt
        report_checks -path_delay min -scenes $corner -group_path_count 20 -endpoint_path_count 1 \
            -fields {fanout cap slew} -digits 1 > $::report_dir/${stage}_hold_$corner.txt
    }
}
