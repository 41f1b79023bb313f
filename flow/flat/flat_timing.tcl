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
set sdc_dir [setting FLAT_SDC_DIR]
set sdc [input_file $sdc_dir/$top.$mode.sdc]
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

proc instance_of {pin} {
    foreach instance $::instances {
        if {[string first $instance/ [get_full_name $pin]] == 0} {
            return $instance
        }
    }
    return ""
}

# PARASITICS
# Read ahead of the constraints, so that the mean clock arrival behind the port budgets is
# measured on extracted wires, as at sign-off.
read_spef $top_spef
foreach instance $instances {
    read_spef -path $instance $partition_spef
}

# PORT REFERENCE
# The top's sign-off times the instances as macros, so its port budgets count from the mean clock
# arrival over the top's own registers. The flat netlist also holds the instances' registers, which
# the tree reaches earlier, so here the mean is taken over the registers outside the instances.
proc top_port_reference {name} {
    set clock [get_clocks $name]
    set_propagated_clock $clock
    set arrivals {}
    set partition_arrivals {}
    foreach pin [all_registers -rise_clock $clock -edge_triggered -clock_pins] {
        set cell [get_cells -of_objects $pin]
        if {[get_property $cell is_macro]} {
            continue
        }
        set gate 0
        foreach output [get_pins -quiet -of_objects $cell -filter "direction == output"] {
            if {[get_property $output is_clock]} {
                set gate 1
            }
        }
        if {$gate} {
            continue
        }
        set arrival [expr {([get_property $pin arrival_min_rise] + [get_property $pin arrival_max_rise]) / 2}]
        if {[instance_of $pin] eq ""} {
            dict set arrivals $pin $arrival
        } else {
            lappend partition_arrivals $arrival
        }
    }
    if {![dict size $arrivals]} {
        error "no register of the top is clocked by $name"
    }
    set mean [expr {[tcl::mathop::+ {*}[dict values $arrivals]] / [dict size $arrivals]}]
    set ranked [lmap {pin arrival} $arrivals { list [expr {abs($arrival - $mean)}] [get_full_name $pin] $pin $arrival }]
    lassign [lindex [lsort -real -index 0 [lsort -index 1 $ranked]] 0] offset reference pin arrival
    set partition_mean [expr {[llength $partition_arrivals] ?
        [format %.1f [expr {[tcl::mathop::+ {*}$partition_arrivals] / [llength $partition_arrivals]}]] : "-"}]
    puts [format "port reference %s: %d top registers, mean arrival %.1f ps, %d partition registers, mean %s ps,\
reference %s at %.1f ps" $name [dict size $arrivals] $mean [llength $partition_arrivals] $partition_mean \
        $reference $arrival]
    lappend ::port_references "$name $reference"
    return [list -clock $clock -reference_pin $pin]
}

# CONSTRAINTS
# The top's constraints are read with every at_mean_arrival call turned into top_port_reference.
# The copy is kept beside the reports.
set ::clock_tree_built 1
set handle [open $sdc]
set sdc_text [read $handle]
close $handle
set calls [regsub -all {\[at_mean_arrival\s} $sdc_text {[top_port_reference } flat_text]
if {!$calls} {
    error "$sdc sets no port budget against at_mean_arrival"
}
set handle [open $report_base.sdc w]
puts -nonewline $handle $flat_text
close $handle
set port_references {}
read_sdc $report_base.sdc
if {[llength $port_references] != $calls} {
    error "$sdc asks for $calls port references, but [llength $port_references] were taken"
}
set flat_sdc $sdc_dir/$top.$mode.flat.sdc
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
    set ends [find_timing_paths -path_delay $side {*}$args -sort_by_slack]
    if {![llength $ends]} {
        return {- - -}
    }
    set end [lindex $ends 0]
    list [format %.1f [get_property $end slack]] \
        [get_full_name [get_property $end startpoint]] [get_full_name [get_property $end endpoint]]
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
    set worst [expr {$wns > 1e20 ? "none" : [format "%.1f ps" $wns]}]
    dict set figures $check [format "WNS %s TNS %.1f ps (%d ends)" $worst $tns [llength $failing]]
    puts "failing $check ends: [places $failing]"
    if {$wns < 0} {
        lappend failures "$check WNS [format %.1f $wns] ps"
    }
    report_checks -path_delay $side -group_path_count 10 -endpoint_path_count 1 -sort_by_slack \
        -format full_clock_expanded -fields {slew cap fanout} -digits 1 > $report_base.$check.rpt
    set handle [open $report_base.$check.rpt]
    set paths [regexp -all -line {^\s*-?[\d.]+\s+slack \((?:MET|VIOLATED)\)$} [read $handle]]
    close $handle
    if {!$paths} {
        lappend failures "no $check path in the report"
    }
}

# PATH CLASSES
# The worst path of each class, by where it starts and ends, for comparison with the top's sign-off.
foreach instance $instances {
    set pin [get_pins $instance/clk]
    puts [format "clock at %s: %.1f to %.1f ps" [get_full_name $pin] \
        [get_property $pin arrival_min_rise] [get_property $pin arrival_max_rise]]
}

set top_registers {}
set partition_registers {}
foreach cell [all_registers -cells] {
    if {[instance_of $cell] eq ""} {
        lappend top_registers $cell
    } else {
        lappend partition_registers $cell
    }
}
set data_inputs [all_inputs -no_clocks]
set outputs [all_outputs]
foreach {label from to} [list \
    "input ports to top registers" $data_inputs $top_registers \
    "top registers to output ports" $top_registers $outputs \
    "top registers to top registers" $top_registers $top_registers \
    "top registers to partitions" $top_registers $partition_registers \
    "partitions to top registers" $partition_registers $top_registers \
    "input ports to partitions" $data_inputs $partition_registers \
    "partitions to output ports" $partition_registers $outputs] {
    foreach {side check} {max setup min hold} {
        lassign [worst_path $side -from $from -to $to] slack start end
        puts "class $check, $label: $slack ps from $start to $end"
    }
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
