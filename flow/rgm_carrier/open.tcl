source [file join [file dirname [info script]] settings.tcl]

proc read_lefs {} {
    read_lef $::tech_lef
    foreach lef $::cell_lefs {
        read_lef $lef
    }
    foreach macro $::macro_masters {
        read_lef $::platform_dir/lef/$macro.lef
    }
}

# With several corners in the session, each corner's libraries are read under its own name. Each
# file is named, as in synthesis. A pattern finds two equal copies of the fast RVT SIMPLE library
# and reads it twice.
set cell_releases {AO 211120 INVBUF 220122 OA 211120 SIMPLE 211120}

proc read_libraries {corner {named 0}} {
    set tag [dict get $::corners $corner]
    set option [expr {$named ? [list -corner $corner] : {}}]
    set lib_dir $::platform_dir/lib/NLDM
    foreach vt $::vt_list {
        dict for {group release} $::cell_releases {
            read_liberty {*}$option $lib_dir/asap7sc7p5t_${group}_${vt}_${tag}_nldm_$release.lib.gz
        }
        read_liberty {*}$option $lib_dir/asap7sc7p5t_SEQ_${vt}_${tag}_nldm_220123.lib
    }
    foreach macro $::macro_masters {
        read_liberty {*}$option $lib_dir/$macro.lib
    }
}

# The database holds the LEF views, so a later stage reads Liberty only.
proc open_stage {stage {corner_list slow}} {
    set_thread_count $::threads
    set named [expr {[llength $corner_list] > 1}]
    if {$named} {
        define_corners {*}$corner_list
    }
    foreach corner $corner_list {
        read_libraries $corner $named
    }
    read_db $::build_dir/$stage.odb
    read_sdc $::sdc_func
    source $::platform_dir/setRC.tcl
    set_dont_use $::dont_use
}

# Written under a temporary name first, so that a failed run leaves no stage behind.
proc save_stage {stage} {
    file mkdir $::build_dir
    write_db $::build_dir/$stage.odb.partial
    write_def $::build_dir/$stage.def.partial
    file rename -force $::build_dir/$stage.def.partial $::build_dir/$stage.def
    file rename -force $::build_dir/$stage.odb.partial $::build_dir/$stage.odb
}

proc um {dbu} {
    return [expr {double($dbu) / [[ord::get_db_tech] getDbUnitsPerMicron]}]
}

proc dbu {um} {
    return [expr {round($um * [[ord::get_db_tech] getDbUnitsPerMicron])}]
}
