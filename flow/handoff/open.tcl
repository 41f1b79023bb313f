# INPUTS
proc input_path {name default} {
    if {[info exists ::env($name)] && $::env($name) ne ""} {
        return $::env($name)
    }
    return $default
}

set level $::env(HANDOFF_LEVEL)
set corner [input_path HANDOFF_CORNER slow]
set platform_dir [input_path PLATFORM_DIR $::env(FLOW_HOME)/platforms/asap7]
set handoff_root [input_path HANDOFF_ROOT build]
set build_dir [input_path HANDOFF_BUILD $handoff_root/$level]
set handoff_dir $build_dir/handoff
set carrier_view_dir [input_path CARRIER_VIEW_DIR $handoff_root/rgm_carrier/views]
set rc_rules $platform_dir/rcx_patterns.rules

set corner_tags {slow SS typical TT fast FF}
set vt_list {LVT RVT SLVT}
set sram_masters {fakeregfile_128x64 fakeram_256x128}

# LIBRARIES
# LVT first, since it sets the units. Each file is named, since a pattern finds two equal copies
# of the fast RVT SIMPLE library. The SRAMs have a typical view only, read at every
# corner, and the top reads the partition's view of the same corner.
set cell_releases {AO 211120 INVBUF 220122 OA 211120 SIMPLE 211120}

proc read_libraries {} {
    set tag [dict get $::corner_tags $::corner]
    set lib_dir $::platform_dir/lib/NLDM
    foreach vt $::vt_list {
        dict for {group release} $::cell_releases {
            read_liberty $lib_dir/asap7sc7p5t_${group}_${vt}_${tag}_nldm_$release.lib.gz
        }
        read_liberty $lib_dir/asap7sc7p5t_SEQ_${vt}_${tag}_nldm_220123.lib
    }
    if {$::level eq "rgm_carrier"} {
        foreach macro $::sram_masters {
            read_liberty $lib_dir/$macro.lib
        }
    } else {
        read_liberty $::carrier_view_dir/rgm_carrier_$::corner.lib
    }
}

# Written under a temporary name first, so that a failed run leaves no view behind.
proc finish_file {path} {
    file rename -force $path.partial $path
    puts "written $path"
}
