# SCAN SWAP
# Replaces each plain flop by its scan twin and ties its scan enable to the enable port. The
# swap map pairs master name prefixes, and the threshold suffix is kept. Scan inputs stay open
# until the chains are stitched. The twin has more pins, which swapMaster refuses, so the flop
# is made again under its own name with its own nets.
proc scan_swap {swap_map enable_port forbidden} {
    set block [ord::get_db_block]
    set db [ord::get_db]
    set enable_net [[$block findBTerm $enable_port] getNet]
    if {$enable_net eq "NULL"} {
        error "scan enable port $enable_port drives no net"
    }
    set swapped 0
    set missed [list]
    foreach inst [$block getInsts] {
        set name [[$inst getMaster] getName]
        foreach pattern $forbidden {
            if {[string match $pattern $name]} {
                error "[$inst getName] is a $name, which has no scan twin"
            }
        }
        set done 0
        foreach {plain scan} $swap_map {
            if {[string match $plain* $name]} {
                set suffix [string range $name [string length $plain] end]
                set twin [$db findMaster $scan$suffix]
                if {$twin eq "NULL"} {
                    error "no scan master $scan$suffix for [$inst getName]"
                }
                set nets [dict create]
                foreach iterm [$inst getITerms] {
                    if {[$iterm getNet] ne "NULL" && [$iterm getSigType] ni {POWER GROUND}} {
                        dict set nets [[$iterm getMTerm] getName] [$iterm getNet]
                    }
                }
                set inst_name [$inst getName]
                odb::dbInst_destroy $inst
                set inst [odb::dbInst_create $block $twin $inst_name]
                dict for {pin net} $nets {
                    [$inst findITerm $pin] connect $net
                }
                [$inst findITerm SE] connect $enable_net
                incr swapped
                set done 1
                break
            }
        }
        if {!$done && [[$inst getMaster] isSequential] && ![[$inst getMaster] isBlock]
            && ![string match ICG* $name]} {
            lappend missed "[$inst getName] ($name)"
        }
    }
    if {[llength $missed] > 0} {
        error "flops without a scan twin: [join [lrange $missed 0 9] {, }]"
    }
    return $swapped
}

# The test enable of every clock gate that is tied to a constant goes to the scan enable, so
# that the gated registers shift.
proc scan_open_clock_gates {enable_port} {
    set block [ord::get_db_block]
    set enable_net [[$block findBTerm $enable_port] getNet]
    set opened 0
    foreach inst [$block getInsts] {
        if {![string match ICG* [[$inst getMaster] getName]]} {
            continue
        }
        set pin [$inst findITerm SE]
        set net [$pin getNet]
        set driver ""
        if {$net ne "NULL" && [$net getFirstOutput] ne "NULL"} {
            set driver [[[[$net getFirstOutput] getInst] getMaster] getName]
        }
        if {$net eq "NULL" || [string match TIE* $driver]} {
            $pin disconnect
            $pin connect $enable_net
            incr opened
        }
    }
    return $opened
}

# SCAN DOMAINS
# The scan flops whose clock pin the given clock port reaches, through buffers, inverters and
# clock gates.
proc scan_flops_of_clock {clock_port} {
    set block [ord::get_db_block]
    set flops [list]
    set nets [list [[$block findBTerm $clock_port] getNet]]
    set seen [dict create]
    while {[llength $nets] > 0} {
        set net [lindex $nets 0]
        set nets [lrange $nets 1 end]
        if {[dict exists $seen [$net getName]]} {
            continue
        }
        dict set seen [$net getName] 1
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} {
                continue
            }
            set inst [$iterm getInst]
            set master [[$inst getMaster] getName]
            if {[$inst findITerm SI] ne "NULL" && [[$iterm getMTerm] getName] eq "CLK"} {
                lappend flops $inst
            } elseif {[string match ICG* $master] || [string match BUF* $master] \
                || [string match INV* $master] || [string match HB* $master]} {
                set out [[$inst getFirstOutput] getNet]
                if {$out ne "NULL"} {
                    lappend nets $out
                }
            }
        }
    }
    return $flops
}

# STITCH BY LOCATION
# Orders the flops along a snake over horizontal stripes of about the mean distance between
# flops, cuts the snake into as many chains as there are scan inputs, and joins QN to SI along
# each. A chain never ends on a flop that matches a pattern of avoid_last (a synchroniser's
# first stage): such a flop trades places with the one before it. Each scan output is driven
# through the gate {master enable_port}, an AND of the last QN and the test mode, so that it
# stays 0 in functional mode. The chains' order is written to report_file, one line a flop:
# chain, position, instance.
proc scan_stitch {flops in_ports out_ports avoid_last gate report_file} {
    set block [ord::get_db_block]
    set chains [llength $in_ports]
    if {$chains != [llength $out_ports] || $chains == 0} {
        error "scan_stitch needs as many scan outputs as inputs"
    }
    if {[llength $flops] < $chains} {
        error "fewer flops than chains"
    }

    set core [$block getCoreArea]
    set area [expr {double([$core dx]) * [$core dy]}]
    set stripe [expr {max(1, int(sqrt(2.0 * $area / [llength $flops])))}]
    set keyed [list]
    foreach inst $flops {
        lassign [$inst getLocation] x y
        set row [expr {($y - [$core yMin]) / $stripe}]
        set along [expr {$row % 2 ? -$x : $x}]
        lappend keyed [list $row $along [$inst getName] $inst]
    }
    set keyed [lsort -index 2 $keyed]
    set keyed [lsort -integer -index 1 $keyed]
    set keyed [lsort -integer -index 0 $keyed]
    set order [lmap item $keyed {lindex $item 3}]

    set report [open $report_file w]
    set start 0
    for {set chain 0} {$chain < $chains} {incr chain} {
        set end [expr {($chain + 1) * [llength $order] / $chains}]
        set members [lrange $order $start [expr {$end - 1}]]
        set start $end

        set last [expr {[llength $members] - 1}]
        for {set i $last} {$i > 0} {incr i -1} {
            set avoided 0
            foreach pattern $avoid_last {
                if {[string match $pattern [[lindex $members $i] getName]]} {
                    set avoided 1
                }
            }
            if {!$avoided} {
                break
            }
        }
        if {$i == 0} {
            error "chain $chain has no flop it may end on"
        }
        if {$i != $last} {
            set tail [lindex $members $i]
            set members [lreplace $members $i $i]
            lappend members $tail
        }

        set in_net [[$block findBTerm [lindex $in_ports $chain]] getNet]
        set previous $in_net
        set position 0
        foreach inst $members {
            set si [$inst findITerm SI]
            if {[$si getNet] ne "NULL"} {
                $si disconnect
            }
            $si connect $previous
            set qn [$inst findITerm QN]
            set previous [$qn getNet]
            if {$previous eq "NULL"} {
                set previous [odb::dbNet_create $block [$inst getName]_scan_qn]
                $qn connect $previous
            }
            puts $report "$chain $position [$inst getName]"
            incr position
        }

        # The output was tied low in the netlist. Its tie cell goes once nothing else uses it.
        set out_term [$block findBTerm [lindex $out_ports $chain]]
        set old_net [$out_term getNet]
        $out_term disconnect
        lassign $gate gate_master enable_port
        set gate_inst [odb::dbInst_create $block [[ord::get_db] findMaster $gate_master] \
            scan_out_gate_$chain]
        set out_net [odb::dbNet_create $block scan_out_gate_${chain}_y]
        [$gate_inst findITerm A] connect $previous
        [$gate_inst findITerm B] connect [[$block findBTerm $enable_port] getNet]
        [$gate_inst findITerm Y] connect $out_net
        $out_term connect $out_net
        # The old net keeps the port's name, so a driver left on it would show in a netlist
        # written from the layout as a second driver of the port.
        if {$old_net ne "NULL" && [$old_net getBTermCount] == 0} {
            set driver [$old_net getFirstOutput]
            if {$driver eq "NULL" && [$old_net getITermCount] == 0} {
                odb::dbNet_destroy $old_net
            } elseif {$driver ne "NULL" && [$old_net getITermCount] == 1} {
                odb::dbInst_destroy [$driver getInst]
                odb::dbNet_destroy $old_net
            } else {
                $old_net rename scan_out_tie_$chain
            }
        }
    }
    close $report
}
