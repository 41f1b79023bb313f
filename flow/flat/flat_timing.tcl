# INPUTS
proc setting {name} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        error "$name is not set"
    }
    return $::env($name)
}

proc input_file {path} {
    if {![file isfile $path]} {
        error "missing input $path"
    }
    return $path
}

set top llobregat_rgm
set partition rgm_carrier
set mode [setting FLAT_MODE]
set corner [setting FLAT_CORNER]
set top_dir [setting FLAT_TOP_DIR]
set partition_dir [setting FLAT_PARTITION_DIR]
set summary [setting FLAT_SUMMARY]
set report_base [file rootname $summary]
set spef_corner [dict get {slow SS fast FF} $corner]

set top_netlist [input_file $top_dir/layout/final.v]
set partition_netlist [input_file $partition_dir/layout/final.v]
set top_spef [input_file $top_dir/parasitics/$spef_corner.spef]
set partition_spef [input_file $partition_dir/parasitics/$spef_corner.spef]
set sdc [input_file constraints/$top.$mode.sdc]
set failures {}

# LIBRARIES
# In the Makefile's order, so that the LVT sequential library sets the units (ps, fF).
foreach library [setting FLAT_LIBS] {
    read_liberty [input_file $library]
}

# NETLISTS
read_verilog $partition_netlist
read_verilog $top_netlist
link_design -hier $top

set instances [lsort [lmap cell [get_cells -filter "ref_name == $partition"] { get_full_name $cell }]]
if {![llength $instances]} {
    error "$top holds no instance of $partition"
}

# PARASITICS
# Read ahead of the constraints, so that the mean clock arrival behind the port budgets is
# measured on extracted wires, as at sign-off.
read_spef $top_spef
foreach instance $instances {
    read_spef -path $instance $partition_spef
}

# CONSTRAINTS
# With the tree marked as built, the port budgets count from the registers' mean clock arrival.
set ::clock_tree_built 1
read_sdc $sdc
set flat_sdc constraints/$top.$mode.flat.sdc
if {[file exists $flat_sdc]} {
    read_sdc $flat_sdc
}

# The top holds no SRAM of its own, so its constraints give the partitions' typical-only SRAMs
# the cells' 5% derate. They get the partition's own 10% here.
set sram_cells [get_lib_cells {*/fakeregfile_128x64 */fakeram_256x128}]
set_timing_derate -early -cell_delay 0.90 $sram_cells
set_timing_derate -late -cell_delay 1.10 $sram_cells

set_propagated_clock [all_clocks]
set_operating_conditions -analysis_type on_chip_variation

# ANNOTATION
# A driver whose net has no load has no wire either, as do the SRAMs' unused read bits and the
# unused APB write bits. These are counted apart and fail nothing.
proc pin_or_port {name} {
    set object [get_pins -quiet $name]
    if {![llength $object]} {
        set object [get_ports -quiet $name]
    }
    return $object
}

# A walk from the pin stops at a module pin in this hierarchy, so the walk starts from the net.
proc unloaded {name} {
    set object [pin_or_port $name]
    if {[llength $object] != 1} {
        return 0
    }
    foreach reached [get_fanout -from [get_nets -of_objects $object] -pin_levels 1] {
        set direction [get_property $reached direction]
        if {[get_property $reached is_port] ? $direction eq "output" : $direction eq "input"} {
            return 0
        }
    }
    return 1
}

proc listed {text heading} {
    if {![regexp "Found (\\d+) $heading\\.?\n((?:  ?\\S+\n)*)" $text -> count names]} {
        error "cannot read '$heading' in the report"
    }
    set names [lmap name [split [string trim $names] \n] { string map {\\ {}} [string trim $name] }]
    if {[llength $names] != $count} {
        error "'$heading' counts $count but lists [llength $names]"
    }
    return $names
}

with_output_to_variable annotation { report_parasitic_annotation -report_unannotated }
puts $annotation
set unannotated {}
set partial [listed $annotation "partially unannotated drivers"]
set open_drivers 0
foreach name [listed $annotation "unannotated drivers"] {
    if {[unloaded $name]} {
        incr open_drivers
    } else {
        lappend unannotated $name
    }
}
puts "drivers without parasitics [llength $unannotated], in part [llength $partial], without a load $open_drivers"
foreach name [concat $unannotated $partial] {
    puts "  no parasitics: $name"
}
if {[llength $unannotated] || [llength $partial]} {
    lappend failures "drivers without parasitics [llength $unannotated], in part [llength $partial]"
}

# CONSTRAINED ENDPOINTS
with_output_to_variable setup_report { check_setup -verbose -unconstrained_endpoints }
puts $setup_report
set unconstrained {}
set open_inputs 0
if {[regexp {There (?:are|is) (\d+) unconstrained endpoints?\.?\n((?:  \S+\n?)*)} $setup_report -> count names]} {
    set names [split [string trim $names] \n]
    if {[llength $names] != $count} {
        error "check_setup counts $count unconstrained endpoints but lists [llength $names]"
    }
    foreach name $names {
        set name [string trim $name]
        if {[llength [get_ports -quiet $name]] && [unloaded $name]} {
            incr open_inputs
        } else {
            lappend unconstrained $name
        }
    }
} elseif {[regexp -nocase {unconstrained} $setup_report]} {
    error "cannot read check_setup"
}
puts "unconstrained endpoints [llength $unconstrained], unused inputs $open_inputs"
if {[llength $unconstrained]} {
    lappend failures "unconstrained endpoints [llength $unconstrained]"
}

# SLACK
proc violations {side args} {
    find_timing_paths -path_delay $side {*}$args -slack_max 0 -group_path_count 1000000 \
        -endpoint_path_count 1
}

proc worst_path {side args} {
    set ends [find_timing_paths -path_delay $side {*}$args]
    if {![llength $ends]} {
        return {- - -}
    }
    set end [lindex $ends 0]
    list [format %.1f [get_property $end slack]] \
        [get_full_name [get_property $end startpoint]] [get_full_name [get_property $end endpoint]]
}

proc instance_of {pin} {
    foreach instance $::instances {
        if {[string first $instance/ [get_full_name $pin]] == 0} {
            return $instance
        }
    }
    return ""
}

# Failing ends by where their paths start and end, with "within" for those inside one instance.
proc places {ends} {
    set counts {}
    foreach end $ends {
        set from [instance_of [get_property $end startpoint]]
        set to [instance_of [get_property $end endpoint]]
        if {$from ne "" && $from eq $to} {
            dict incr counts within
        } else {
            dict incr counts "[expr {$from eq "" ? "top" : "partition"}] to [expr {$to eq "" ? "top" : "partition"}]"
        }
    }
    return $counts
}

set figures {}
foreach {side check} {max setup min hold} {
    set wns [worst_slack -$side]
    set tns [total_negative_slack -$side]
    set failing [violations $side]
    dict set figures $check [format "WNS %.1f ps TNS %.1f ps (%d ends)" $wns $tns [llength $failing]]
    puts "failing $check ends: [places $failing]"
    if {$wns < 0} {
        lappend failures "$check WNS [format %.1f $wns] ps"
    }
    report_checks -path_delay $side -group_path_count 10 -endpoint_path_count 1 -sort_by_slack \
        -format full_clock_expanded -fields {slew cap fanout} -digits 1 > $report_base.$check.rpt
}

# Paths that start and end inside one partition, for comparison with its own sign-off.
foreach instance $instances {
    set cells [get_cells $instance/*]
    foreach {side check} {max setup min hold} {
        lassign [worst_path $side -from $cells -to $cells] slack from to
        set count [llength [violations $side -from $cells -to $cells]]
        puts "internal $check $instance $slack ps ($count ends) from $from to $to"
    }
}

# SUMMARY
set verdict [expr {[llength $failures] ? "FAIL: [join $failures {, }]" : "met"}]
set line "$mode $corner: setup [dict get $figures setup], hold [dict get $figures hold],\
unannotated [llength $unannotated]+[llength $partial], unconstrained [llength $unconstrained], $verdict"
set handle [open $summary w]
puts $handle $line
close $handle
puts $line
if {[llength $failures]} {
    exit 1
}
