source [file join [file dirname [info script]] open.tcl]
source [file join [file dirname [info script]] .. common scan.tcl]

open_stage 3_pdn

# SCAN FLOPS
set swapped [scan_swap $scan_swap $scan_enable $scan_forbidden]
set opened [scan_open_clock_gates $scan_enable]
puts "scan: $swapped flops swapped, $opened clock gates opened to $scan_enable"
global_connect

# Every swapped flop must be clocked from the partition's one clock.
set domain [llength [scan_flops_of_clock $scan_clock]]
if {$domain != $swapped} {
    error "$swapped scan flops, but only $domain of them on $scan_clock"
}

save_stage 4_scan
