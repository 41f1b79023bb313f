set sdc $::env(CHECK_SDC)

# SELF-CONTAINED
# The file must not reach outside itself, nor keep a reference that only this flow resolves.
set file [open $sdc]
set text [read $file]
close $file
set line_number 0
foreach line [split $text \n] {
    incr line_number
    if {[regexp {^\s*(source|read_sdc|package|load)\s} $line] || \
        [regexp {reference_pin|at_mean_arrival|mean_clock_arrival|clock_tree_built|::env} $line]} {
        puts "FAIL $sdc line $line_number: $line"
        exit 1
    }
}

# OBJECTS
# Every message of the read fails the check, except those that match the listed miss.
foreach lib $::env(CHECK_LIBS) {
    read_liberty $lib
}
foreach netlist $::env(CHECK_NETLIST) {
    read_verilog $netlist
}
link_design $::env(CHECK_TOP)
# The capture returns an error in place of raising it, so the read keeps its own.
set read_error ""
with_output_to_variable messages {
    if {[catch {read_sdc $::sdc} error]} {
        set ::read_error $error
    }
}
if {$read_error ne ""} {
    puts "FAIL $sdc: $read_error"
    exit 1
}
if {[llength [all_clocks]] == 0} {
    puts "FAIL $sdc: no clock"
    exit 1
}
set known [expr {[info exists ::env(CHECK_KNOWN)] ? $::env(CHECK_KNOWN) : ""}]
set listed 0
set faults 0
foreach message [split [string trim $messages] \n] {
    if {$message eq ""} {
        continue
    }
    if {$known ne "" && [regexp -- $known $message]} {
        incr listed
        continue
    }
    puts "FAIL $message"
    incr faults
}

# SETUP CUTS
# Pins whose setup paths the constraints cut must carry no timed setup path in this netlist.
set cut_count 0
if {[info exists ::env(CHECK_CUT)] && $::env(CHECK_CUT) ne ""} {
    set cut_pins [get_pins -quiet $::env(CHECK_CUT)]
    if {[llength $cut_pins] == 0} {
        puts "FAIL $sdc: no pin matches $::env(CHECK_CUT)"
        exit 1
    }
    foreach pin $cut_pins {
        set paths [find_timing_paths -through $pin -path_delay max]
        if {[llength $paths]} {
            puts "FAIL [get_full_name $pin]: a setup path is timed through a cut pin"
            incr faults
        }
        incr cut_count
    }
}
puts "$sdc: [llength [all_clocks]] clocks, [llength [all_inputs]] inputs,\
    [llength [all_outputs]] outputs, $cut_count cut pins, $faults faults, $listed listed misses"
if {$faults} {
    exit 1
}
