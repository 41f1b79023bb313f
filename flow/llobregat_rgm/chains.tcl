# Scan flops by clock, as {clock {inst ...}}: the flops that a chain of that clock may hold.
proc scan_flops_by_clock {} {
    set block [ord::get_db_block]
    set flops {}
    set seen {}
    foreach {clock chains} $::scan_chains {
        set list {}
        foreach cell [all_registers -clock $clock -cells -edge_triggered] {
            set inst [$block findInst [get_full_name $cell]]
            if {[dict exists $seen $inst]} {
                error "register [$inst getName] is clocked by more than one clock"
            }
            dict set seen $inst 1
            if {[$inst findITerm SI] ne "NULL"} {
                lappend list $inst
            }
        }
        dict set flops $clock $list
    }
    return $flops
}

proc scan_out_gate {bit} {
    return [[ord::get_db_block] findInst "scan_out_gate$bit"]
}

# Takes every chain apart, so that the placement is not held to the order of an earlier one.
proc unstitch_chains {flops} {
    foreach {clock list} $flops {
        foreach flop $list {
            [$flop findITerm SI] disconnect
        }
    }
    foreach {clock chains} $::scan_chains {
        foreach bit $chains {
            [[scan_out_gate $bit] findITerm A] disconnect
        }
    }
}

proc serpentine {insts band} {
    set keyed {}
    foreach inst $insts {
        lassign [$inst getLocation] x y
        set row [expr {int($y / $band)}]
        set along [expr {$row % 2 ? -$x : $x}]
        lappend keyed [list $row $along $inst]
    }
    set ordered {}
    foreach item [lsort -integer -index 0 [lsort -real -index 1 $keyed]] {
        lappend ordered [lindex $item 2]
    }
    return $ordered
}

# Each clock's flops are ordered in a serpentine over bands of rows and cut into its chains of
# equal length. A chain runs from scan_in through SI and QN of each flop to its gate at scan_out.
proc stitch_chains {flops chain_path} {
    set block [ord::get_db_block]
    set band [expr {round($::scan_band * [$block getDbUnitsPerMicron])}]
    set out [open $chain_path w]
    foreach {clock chains} $::scan_chains {
        set ordered [serpentine [dict get $flops $clock] $band]
        set count [llength $chains]
        set total [llength $ordered]
        if {$total < $count} {
            error "clock $clock has $total scan flops for $count chains"
        }
        for {set chain 0} {$chain < $count} {incr chain} {
            set bit [lindex $chains $chain]
            set members [lrange $ordered [expr {$chain * $total / $count}] \
                [expr {($chain + 1) * $total / $count - 1}]]

            # A chain that ends on a synchronizer's first stage fails the crossing checks, so such
            # a flop moves ahead of one that is not.
            set last [expr {[llength $members] - 1}]
            for {set index $last} {$index >= 0} {incr index -1} {
                if {![string match $::scan_not_last [string map {\\ {}} [[lindex $members $index] getName]]]} {
                    break
                }
            }
            if {$index < 0} {
                error "chain $bit holds synchronizer first stages only"
            }
            if {$index != $last} {
                set keep [lindex $members $index]
                set members [linsert [lreplace $members $index $index] end $keep]
            }

            set in_term [$block findBTerm "scan_in\[$bit\]"]
            set previous [$in_term getNet]
            if {$previous eq "NULL"} {
                set previous [odb::dbNet_create $block "scan_chain${bit}_in"]
                $in_term connect $previous
            }
            foreach flop $members {
                [$flop findITerm SI] connect $previous
                set previous [[$flop findITerm QN] getNet]
                if {$previous eq "NULL"} {
                    set previous [odb::dbNet_create $block "[$flop getName]_scan"]
                    [$flop findITerm QN] connect $previous
                }
            }
            [[scan_out_gate $bit] findITerm A] connect $previous

            puts $out "chain $bit clock $clock length [llength $members] in scan_in\[$bit\] out scan_out\[$bit\]"
            foreach flop $members {
                puts $out "  [$flop getName]"
            }
            puts "scan: chain $bit on $clock, [llength $members] flops"
        }
    }
    close $out
}
