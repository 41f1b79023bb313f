lassign $argv source target pin_limit

set file [open $source]
set lines [split [read $file] \n]
close $file

# The clock pin's capacitance entries stand ahead of its first timing group.
set in_clock 0
set changed 0
set text {}
foreach line $lines {
    if {[regexp {^\s*pin\("clk"\)\s*\{} $line]} {
        set in_clock 1
    } elseif {$in_clock && [regexp {^\s*timing\(\)} $line]} {
        set in_clock 0
    }
    if {$in_clock} {
        if {[regexp {^(\s*(?:rise_|fall_)?capacitance\s*:\s*)([0-9.eE+-]+)\s*;} $line -> head value] && \
            $value > $pin_limit} {
            set line "$head$pin_limit;"
            incr changed
        } elseif {[regexp {^(\s*(?:rise|fall)_capacitance_range\s*)\(} $line -> head] && \
            [regexp {\(\s*([0-9.eE+-]+)\s*,\s*([0-9.eE+-]+)\s*\)} $line -> low high] && $high > $pin_limit} {
            set line "$head\($pin_limit, $pin_limit\);"
            incr changed
        }
    }
    lappend text $line
}

file mkdir [file dirname $target]
set file [open $target.partial w]
puts -nonewline $file [join $text \n]
close $file
file rename -force $target.partial $target
puts "$target: clock pin capacitance [expr {$changed ? "held to $pin_limit" : "kept"}] ($changed entries)"
