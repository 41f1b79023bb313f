source [file join [file dirname [info script]] open.tcl]

set mode $::env(HANDOFF_MODE)
set spef $handoff_dir/${level}_$corner.spef
set sdc $handoff_dir/$level.$mode.$corner.sdc
set slacks $handoff_dir/checks/$level.$mode.$corner.slacks
file mkdir $handoff_dir/checks

read_libraries
read_db $build_dir/final.odb

# PARASITICS
# The functional session extracts the corner's SPEF and every session times on that file. The
# partition's router faults stand open and would stop the router's own extraction, so its step
# for a faulty layout is taken where the flow provides it.
if {$mode eq "func"} {
    if {[info exists ::env(LAYOUT_STEPS)]} {
        source $::env(LAYOUT_STEPS)
        extract_despite_faults $rc_rules
    } else {
        extract_parasitics -ext_model_file $rc_rules
    }
    write_spef $spef.partial
    finish_file $spef
}
read_spef $spef

# CONSTRAINTS
# Read behind the parasitics, as sign-off does, so that the port budgets count from the registers'
# mean clock arrival in the routed tree.
set ::clock_tree_built 1
read_sdc constraints/$level.$mode.sdc
set_propagated_clock [all_clocks]

# REFERENCES
# A port delay against a register's clock pin becomes a plain number at this corner. An input adds
# the pin's late arrival to its maximum delay and the early one to its minimum. An output takes the
# early arrival from its maximum and the late one from its minimum, and also the reconvergence
# credit of its worst path, which a number against the ideal clock no longer earns.
proc reference_arrivals {pin_name clock} {
    set pin [get_pins $pin_name]
    if {[llength $pin] != 1} {
        error "reference pin $pin_name not found"
    }
    with_output_to_variable text {report_arrival -digits 6 $pin}
    if {![regexp "\\($clock \\^\\) r (\[-0-9.e\]+):(\[-0-9.e\]+)" $text -> early late]} {
        error "no rising $clock arrival at $pin_name: $text"
    }
    return [list $early $late]
}

proc reconvergence_credit {port side} {
    with_output_to_variable text {
        report_checks -to $port -path_delay [string range $side 1 end] -digits 6
    }
    if {[regexp {(-?[0-9.]+)\s+-?[0-9.]+\s+clock reconvergence pessimism} $text -> credit]} {
        return $credit
    }
    if {[string first "No paths found" $text] < 0} {
        error "no path report to [get_full_name $port]: $text"
    }
    return 0.0
}

write_sdc -digits 4 $sdc.raw
set file [open $sdc.raw]
set lines [split [read $file] \n]
close $file

# PARTITION PIN EXCEPTIONS
# A partition's pin is an endpoint while the partition is a macro, but a hierarchical pin in the
# hand-off netlist, where -to at it matches nothing. An exception that ends at partition pins is
# written with -through, which holds on both.
proc on_partition_pins {names} {
    foreach name $names {
        set pin [get_pins -quiet $name]
        if {$pin eq "" || [lsearch -exact $::partitions [get_property [get_property $pin instance] ref_name]] < 0} {
            return 0
        }
    }
    return 1
}

set partitions {rgm_carrier}
set pin_list {\[get_pins \{[^\}]+\}\]}
set exception_pattern "^(set_(?:false_path|multicycle_path|max_delay|min_delay)\\M.*) -to\
    (\\\[list (?:$pin_list\\s*)+\\\]|$pin_list)(.*)\$"
set through_count 0
set rewritten {}
foreach line [split [regsub -all {\\\n\s*} [join $lines \n] { }] \n] {
    if {[regexp $exception_pattern $line -> head pins tail]} {
        set names [regexp -all -inline {[^\{\}\s]+(?=\}\])} $pins]
        if {[on_partition_pins $names]} {
            set line "$head -through $pins$tail"
            incr through_count
        }
    }
    lappend rewritten $line
}
set lines $rewritten

set pattern {^(set_(input|output)_delay) (\S+) (.*) -reference_pin \[get_pins \{([^\}]+)\}\](.*)$}
set resolved {}
set count 0
foreach line $lines {
    if {![regexp $pattern $line -> command kind delay head pin_name tail]} {
        lappend resolved $line
        continue
    }
    if {![regexp {\-clock \[get_clocks \{(\S+)\}\]} $head -> clock] || [string first -clock_fall $line] >= 0} {
        error "not against a rising clock: $line"
    }
    if {![regexp {\[get_ports \{([^\} ]+)\}\]$} $tail -> port_name]} {
        error "not a single port in: $line"
    }
    set port [get_ports $port_name]
    lassign [reference_arrivals $pin_name $clock] early late
    set sides [regexp -all -inline {\-m(?:in|ax)(?= )} "$head$tail "]
    if {$sides eq {}} {
        set sides {-min -max}
    }
    foreach side $sides {
        set options [string map {" -min" "" " -max" ""} " $head$tail"]
        switch $kind,$side {
            input,-max { set value [expr {$delay + $late}] }
            input,-min { set value [expr {$delay + $early}] }
            output,-max { set value [expr {$delay - $early - [reconvergence_credit $port $side]}] }
            output,-min { set value [expr {$delay - $late - [reconvergence_credit $port $side]}] }
        }
        lappend resolved [format "%s %.4f %s%s" $command $value $side $options]
        incr count
    }
}
set text [join $resolved \n]
if {[string first reference_pin $text] >= 0} {
    error "a reference pin is left in $sdc"
}
set file [open $sdc.partial w]
puts -nonewline $file $text
close $file
file delete $sdc.raw
finish_file $sdc
puts "$sdc: $count port delays resolved at the $corner corner, $through_count exceptions at partition pins"

# PORT SLACKS
# Each port's slack under the project's constraints, for the check of the hand-off SDC.
set file [open $slacks.partial w]
foreach port [concat [all_inputs -no_clocks] [all_outputs]] {
    puts $file [format "%s\t%s\t%s\t%s" [get_full_name $port] [get_property $port direction] \
        [get_property $port slack_max] [get_property $port slack_min]]
}
close $file
finish_file $slacks
