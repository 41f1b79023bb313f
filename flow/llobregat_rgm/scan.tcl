source [file join [file dirname [info script]] open.tcl]

open_stage 3_pdn
set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# CHAIN MEMBERS
# Registers are sorted by clock before the swap, while the netlist is as synthesized.
set scan_master {}
foreach lib [$db getLibs] {
    foreach master [$lib getMasters] {
        set name [$master getName]
        foreach {plain twin} $scan_swap {
            if {[string match $plain* $name]} {
                set suffix [string range $name [string length $plain] end]
                dict set scan_master $name [$db findMaster $twin$suffix]
            }
        }
    }
}

set members {}
set clocked 0
foreach {clock chains} $scan_chains {
    set list {}
    foreach cell [all_registers -clock $clock -cells -edge_triggered] {
        set inst [$block findInst [get_full_name $cell]]
        if {[[$inst getMaster] isBlock]} {
            continue
        }
        incr clocked
        if {[dict exists $scan_master [[$inst getMaster] getName]]} {
            lappend list $inst
        }
    }
    dict set members $clock $list
}

# SWAP
# The twin has the plain flop's pins and adds SE and SI, so each flop is made anew under its own
# name and takes over the old connections.
set scan_enable [[$block findBTerm scan_en] getNet]
set swapped 0
foreach {clock list} $members {
    set renamed {}
    foreach inst $list {
        set name [$inst getName]
        set region [$inst getRegion]
        set twin [dict get $scan_master [[$inst getMaster] getName]]
        set connections {}
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net ne "NULL" && [[$iterm getMTerm] getSigType] ni {POWER GROUND}} {
                lappend connections [[$iterm getMTerm] getName] $net
            }
        }
        odb::dbInst_destroy $inst
        set scan_flop [odb::dbInst_create $block $twin $name]
        foreach {pin net} $connections {
            [$scan_flop findITerm $pin] connect $net
        }
        [$scan_flop findITerm SE] connect $scan_enable
        if {$region ne "NULL"} {
            $region addInst $scan_flop
        }
        lappend renamed $scan_flop
        incr swapped
    }
    dict set members $clock $renamed
}
global_connect
puts "scan: $swapped flops swapped, [expr {$clocked - $swapped}] registers without a twin stay out of the chains"

# GATES AT THE SCAN OUTPUTS
# scan_out is held at 0 in functional mode, so each chain leaves through an AND with scan_mode.
# The tie-off that held the port low loses its load, and so does what drove it.
proc remove_unloaded {net} {
    if {[$net getSigType] in {POWER GROUND} || [llength [$net getBTerms]] > 0} {
        return
    }
    set drivers {}
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} {
            return
        }
        lappend drivers [$iterm getInst]
    }
    odb::dbNet_destroy $net
    foreach inst $drivers {
        set inputs {}
        set loaded 0
        foreach iterm [$inst getITerms] {
            set input [$iterm getNet]
            if {$input eq "NULL" || [$input getSigType] in {POWER GROUND}} {
                continue
            }
            if {[$iterm isOutputSignal]} {
                set loaded 1
            } else {
                lappend inputs $input
            }
        }
        if {!$loaded} {
            odb::dbInst_destroy $inst
            foreach input $inputs {
                remove_unloaded $input
            }
        }
    }
}

set scan_mode [[$block findBTerm scan_mode] getNet]
set gate_master [$db findMaster $scan_out_gate]
foreach {clock chains} $scan_chains {
    foreach bit $chains {
        set out_term [$block findBTerm "scan_out\[$bit\]"]
        set tied [$out_term getNet]
        $out_term disconnect
        set out_net [odb::dbNet_create $block "scan_chain${bit}_out"]
        $out_term connect $out_net
        set gate [odb::dbInst_create $block $gate_master "scan_out_gate$bit"]
        [$gate findITerm B] connect $scan_mode
        [$gate findITerm Y] connect $out_net
        if {$tied ne "NULL"} {
            remove_unloaded $tied
        }
    }
}
global_connect

# FIRST STITCH
# A wire-length placement gives the places that the chains are first ordered by. The placement
# stage takes them apart and orders them again by its own places.
source [file join [file dirname [info script]] chains.tcl]
global_placement -density $scan_place_density
stitch_chains $members $build_dir/4_scan.chains

save_stage 4_scan
