source [file join [file dirname [info script]] settings.tcl]

proc read_lefs {} {
    read_lef $::tech_lef
    foreach lef $::cell_lefs {
        read_lef $lef
    }
    read_lef $::carrier_lef
}

proc read_libraries {} {
    set lib_dir $::platform_dir/lib/NLDM
    foreach vt $::vt_list {
        foreach group {AO INVBUF OA SIMPLE} {
            read_liberty [glob $lib_dir/asap7sc7p5t_${group}_${vt}_SS_nldm_*.lib.gz]
        }
        read_liberty [glob $lib_dir/asap7sc7p5t_SEQ_${vt}_SS_nldm_*.lib]
    }
    read_liberty $::carrier_lib_slow
}

# The database holds the LEF views, so a later stage reads Liberty only.
proc open_stage {stage} {
    set_thread_count $::threads
    read_libraries
    read_db $::build_dir/$stage.odb
    read_sdc $::sdc_func
    source $::platform_dir/setRC.tcl
    set_routing_layers -signal $::signal_layers -clock $::clock_layers
    set_dont_use $::dont_use

    # Until the top's tree exists its registers are clocked ideally, so each partition's clock pin
    # is taken early by the partition's own insertion delay, as the balanced tree will have it.
    if {$::carrier_clock_insertion != 0.0} {
        foreach {name place orientation} $::carrier_places {
            set_clock_latency [expr {-$::carrier_clock_insertion}] [get_pins $name/clk]
        }
    }
}

# Written under a temporary name first, so that a failed run leaves no stage behind.
proc save_stage {stage} {
    file mkdir $::build_dir
    write_db $::build_dir/$stage.odb.partial
    write_def $::build_dir/$stage.def.partial
    file rename -force $::build_dir/$stage.def.partial $::build_dir/$stage.def
    file rename -force $::build_dir/$stage.odb.partial $::build_dir/$stage.odb
}
