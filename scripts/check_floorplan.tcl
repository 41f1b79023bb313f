source [file join [file dirname [info script]] .. flow rgm_carrier settings.tcl]

# TARGETS
# The outline, scan and routing figures of the requirements (Partition) and the plan
# (Floorplan), against which the settings and the layout are both held.
set want_utilization 62.0
set utilization_tolerance 0.5
set want_aspect 1.3
set want_chains 8
set want_top_layer M6
set m6_column_limit 90.0        ;# percent of the free M6 tracks over a macro column

set failures 0
set report [open $::env(REPORT) w]

proc result {name value ok {note ""}} {
    global failures report
    set verdict [expr {$ok ? "pass" : "FAIL"}]
    if {!$ok} {
        incr failures
    }
    set line [format "%-28s %-14s %s" $name $value $verdict]
    if {$note ne ""} {
        append line "  $note"
    }
    puts $report $line
    puts $line
}

proc load_def {def} {
    read_lef $::tech_lef
    foreach lef $::cell_lefs {
        read_lef $lef
    }
    foreach macro $::macro_masters {
        read_lef $::platform_dir/lef/$macro.lef
    }
    read_def $def
    return [ord::get_db_block]
}

proc um {dbu} {
    return [expr {double($dbu) / [[ord::get_db_tech] getDbUnitsPerMicron]}]
}

proc dbu {um} {
    return [expr {round($um * [[ord::get_db_tech] getDbUnitsPerMicron])}]
}

# Loads of a net behind any buffers and inverters, as {input_pin inversions}, and the widest
# fanout on the way.
proc loads_through_buffers {net} {
    set loads [list]
    set widest 0
    set todo [list $net 0]
    while {[llength $todo] > 0} {
        set todo [lassign $todo net inversions]
        set fanout 0
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} {
                continue
            }
            incr fanout
            set master [[[$iterm getInst] getMaster] getName]
            if {[regexp {^(BUF|HB|INV|CKINV)} $master -> kind]} {
                set out [[[$iterm getInst] getFirstOutput] getNet]
                lappend todo $out [expr {$inversions + ([string match *INV $kind] ? 1 : 0)}]
            } else {
                lappend loads [list $iterm $inversions]
            }
        }
        set widest [expr {max($widest, $fanout)}]
    }
    return [list $loads $widest]
}

# SETTINGS
result settings_utilization [expr {100 * $target_utilization}] \
    [expr {abs(100 * $target_utilization - $want_utilization) < 1e-6}]
result settings_aspect $aspect_ratio [expr {$aspect_ratio == $want_aspect}]
result settings_chains $scan_chains [expr {$scan_chains == $want_chains}]
foreach {name range} [list settings_signal_layers $signal_layers settings_clock_layers $clock_layers] {
    result $name $range [expr {[lindex [split $range -] 1] eq $want_top_layer}]
}

# UTILIZATION AT PLACEMENT START
# Cells after the scan swap, taps and macros, over the core.
set block [load_def $::env(START_DEF)]
set area 0.0
set plain_flops 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {$area + [um [$master getWidth]] * [um [$master getHeight]]}]
    if {[string match DFF* [$master getName]]} {
        incr plain_flops
    }
}
set core [$block getCoreArea]
set utilization [expr {100 * $area / ([um [$core dx]] * [um [$core dy]])}]
result start_utilization_pct [format %.2f $utilization] \
    [expr {abs($utilization - $want_utilization) <= $utilization_tolerance}]
result start_plain_flops $plain_flops [expr {$plain_flops == 0}]
ord::clear

# OUTLINE
set block [load_def $::env(PLACED_DEF)]
set tech [ord::get_db_tech]
set die [$block getDieArea]
set core [$block getCoreArea]
set die_width [um [$die dx]]
set die_height [um [$die dy]]
result die_um [format %.3fx%.3f $die_width $die_height] 1
result aspect [format %.4f [expr {$die_height / $die_width}]] \
    [expr {abs($die_height / $die_width - $want_aspect) < 0.01}]

# PINS
# Every signal pin on the east edge, in its southern half, on a horizontal layer.
set misplaced [list]
set pins 0
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} {
        continue
    }
    foreach bpin [$bterm getBPins] {
        incr pins
        set box [$bpin getBBox]
        set layer [[lindex [$bpin getBoxes] 0] getTechLayer]
        if {[$box xMax] != [$die xMax] || 2 * [$box yMax] > [$die yMax] + [$die yMin] \
            || [$layer getDirection] ne "HORIZONTAL"} {
            lappend misplaced [$bterm getName]
        }
    }
}
result pins_east_south "$pins pins" [expr {[llength $misplaced] == 0}] [lrange $misplaced 0 4]

# MACROS
# Inside the core with their halos, clear of cells, on tracks and turned as planned: the
# western column of each bank pair and the western table flipped (MY), so that both sides face
# the channel between them.
set macros [list]
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        lappend macros $inst
    }
}
result macros [llength $macros] [expr {[llength $macros] == 18}]

set halo [dbu $macro_halo]
set outside [list]
set wrong_turn [list]
set off_track [list]
set m4_tracks [dict create]
foreach y [[$block findTrackGrid [$tech findLayer M4]] getGridY] {
    dict set m4_tracks $y 1
}
foreach inst $macros {
    set box [$inst getBBox]
    if {[$box xMin] - $halo < [$core xMin] || [$box yMin] - $halo < [$core yMin]
        || [$box xMax] + $halo > [$core xMax] || [$box yMax] + $halo > [$core yMax]} {
        lappend outside [$inst getName]
    }
    set inst_halo [$inst getHalo]
    if {$inst_halo eq "NULL" || [$inst_halo xMin] < $halo || [$inst_halo xMax] < $halo} {
        lappend outside "[$inst getName] (halo)"
    }

    set name [$inst getName]
    if {[regexp {u_bank\\?\[?(\d+)} $name -> index]} {
        set want [expr {$index % 8 < 4 ? "MY" : "R0"}]
    } elseif {[regexp {u_table\\?\[?(\d+)} $name -> index]} {
        set want [expr {$index == 0 ? "MY" : "R0"}]
    } else {
        set want unknown
    }
    if {[$inst getOrient] ne $want} {
        lappend wrong_turn "$name [$inst getOrient]"
    }

    foreach iterm [$inst getITerms] {
        if {[$iterm getSigType] in {POWER GROUND}} {
            continue
        }
        set pin_box [$iterm getBBox]
        set y [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]
        if {![dict exists $m4_tracks $y]} {
            lappend off_track [$iterm getName]
        }
    }
}
result macros_in_core_with_halo [llength $outside] [expr {[llength $outside] == 0}] \
    [lrange $outside 0 3]
result macro_orientation [llength $wrong_turn] [expr {[llength $wrong_turn] == 0}] \
    [lrange $wrong_turn 0 3]
result macro_pins_on_m4_tracks [llength $off_track] [expr {[llength $off_track] == 0}] \
    [lrange $off_track 0 3]

# Banks 0-7 in the western pair, 8-15 in the eastern one.
set west_pair_max 0
set east_pair_min [$die xMax]
foreach inst $macros {
    if {[regexp {u_bank\\?\[?(\d+)} [$inst getName] -> index]} {
        set box [$inst getBBox]
        if {$index < 8} {
            set west_pair_max [expr {max($west_pair_max, [$box xMax])}]
        } else {
            set east_pair_min [expr {min($east_pair_min, [$box xMin])}]
        }
    }
}
result bank_halves_apart [format %.2f [um [expr {$east_pair_min - $west_pair_max}]]] \
    [expr {$west_pair_max < $east_pair_min}]

set keepouts [list]
foreach macro $macros {
    set box [$macro getBBox]
    lappend keepouts [list [expr {[$box xMin] - $halo}] [expr {[$box yMin] - $halo}] \
        [expr {[$box xMax] + $halo}] [expr {[$box yMax] + $halo}]]
}
set in_keepout 0
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock] || ![$inst isPlaced]} {
        continue
    }
    set box [$inst getBBox]
    foreach keepout $keepouts {
        lassign $keepout x0 y0 x1 y1
        if {[$box xMax] > $x0 && [$box xMin] < $x1 && [$box yMax] > $y0 && [$box yMin] < $y1} {
            incr in_keepout
        }
    }
}
result cells_in_keepouts $in_keepout [expr {$in_keepout == 0}]

# The output port that a net drives, through buffers.
proc port_behind {net} {
    while {[llength [$net getBTerms]] == 0} {
        set loads [lindex [loads_through_buffers $net] 0]
        if {[llength $loads] > 0 || [$net getITermCount] != 2} {
            return ""
        }
        foreach iterm [$net getITerms] {
            if {[$iterm isInputSignal]} {
                set net [[[$iterm getInst] getFirstOutput] getNet]
            }
        }
    }
    return [[lindex [$net getBTerms] 0] getName]
}

# SCAN CHAINS
# Each chain from scan_in[i] through SI and QN to the gate of scan_out[i]; every scan flop on
# exactly one chain, clocked from the clock port, and no chain short of the others by more
# than one flop.
set clock_sinks [dict create]
set nets [list [[$block findBTerm $scan_clock] getNet]]
while {[llength $nets] > 0} {
    set nets [lassign $nets net]
    foreach load [lindex [loads_through_buffers $net] 0] {
        set iterm [lindex $load 0]
        set inst [$iterm getInst]
        if {[[$iterm getMTerm] getName] eq "CLK" && [$inst findITerm SI] ne "NULL"} {
            dict set clock_sinks [$inst getName] 1
        } elseif {[string match ICG* [[$inst getMaster] getName]]} {
            lappend nets [[$inst getFirstOutput] getNet]
        }
    }
}

set scan_flops [dict create]
foreach inst [$block getInsts] {
    if {[$inst findITerm SI] ne "NULL"} {
        dict set scan_flops [$inst getName] 0
    }
}
set lengths [list]
set broken [list]
for {set chain 0} {$chain < $want_chains} {incr chain} {
    set net [[$block findBTerm "scan_in\[$chain\]"] getNet]
    set length 0
    set end ""
    while {$end eq ""} {
        set next ""
        foreach load [lindex [loads_through_buffers $net] 0] {
            set iterm [lindex $load 0]
            set inst [$iterm getInst]
            if {[[$iterm getMTerm] getName] eq "SI"} {
                set next $inst
            } elseif {[$inst getFirstOutput] ne "NULL"} {
                set port [port_behind [[$inst getFirstOutput] getNet]]
                if {[string match "$scan_out_ports\\\[*" $port]} {
                    set end $port
                }
            }
        }
        if {$next eq ""} {
            break
        }
        set name [$next getName]
        if {![dict exists $clock_sinks $name]} {
            lappend broken "$name off $scan_clock"
        }
        dict incr scan_flops $name
        incr length
        set net [[$next findITerm QN] getNet]
    }
    if {$end ne "scan_out\[$chain\]"} {
        lappend broken "chain $chain ends at '$end'"
    }
    lappend lengths $length
}
set unchained 0
dict for {name count} $scan_flops {
    if {$count != 1} {
        incr unchained
    }
}
set lengths [lsort -integer $lengths]
result scan_chains [join $lengths ,] \
    [expr {[llength $broken] == 0 && [lindex $lengths end] - [lindex $lengths 0] <= 1}] \
    [lrange $broken 0 3]
result scan_flops_on_one_chain "[dict size $scan_flops] flops" [expr {$unchained == 0}] \
    "$unchained not on exactly one chain"

# The scan enable reaches every scan flop through a tree of buffers and inverters, true at
# every flop, and no net of the tree has over fanout_limit loads.
set fanout_limit 128
lassign [loads_through_buffers [[$block findBTerm $scan_enable] getNet]] loads widest
set enable_pins 0
set inverted 0
foreach load $loads {
    lassign $load iterm inversions
    if {[[$iterm getMTerm] getName] eq "SE" && [[$iterm getInst] findITerm SI] ne "NULL"} {
        incr enable_pins
        if {$inversions % 2} {
            incr inverted
        }
    }
}
result scan_enable_tree "fanout $widest" \
    [expr {$enable_pins == [dict size $scan_flops] && $inverted == 0 && $widest <= $fanout_limit}] \
    "$enable_pins of [dict size $scan_flops] scan enables reached, $inverted inverted"

# ROUTING LAYERS
set top_level [[$tech findLayer $want_top_layer] getRoutingLevel]
set too_high 0
foreach net [$block getNets] {
    foreach swire [$net getSWires] {
        foreach box [$swire getWires] {
            if {![$box isVia]} {
                set layer [$box getTechLayer]
            } elseif {[$box getTechVia] ne "NULL"} {
                set layer [[$box getTechVia] getTopLayer]
            } else {
                set layer [[$box getBlockVia] getTopLayer]
            }
            if {[$layer getRoutingLevel] > $top_level} {
                incr too_high
            }
        }
    }
}
result shapes_above_top_layer $too_high [expr {$too_high == 0}]

# M6 RESERVATION
# Phase 2 of every group of three M6 tracks is the top's: no track of the partition there,
# and every M6 shape of the partition inside the strip over phases 0 and 1 of its group.
set m6 [$tech findLayer M6]
set grid [$block findTrackGrid $m6]
set reserved_tracks 0
set own_tracks 0
foreach y [$grid getGridY] {
    set phase [expr {round(([um $y] - $m6_offset) / $m6_pitch) % 3}]
    if {$phase == $m6_reserved_phase} {
        incr reserved_tracks
    } else {
        incr own_tracks
    }
}
result m6_tracks_of_top $reserved_tracks [expr {$reserved_tracks == 0 && $own_tracks > 0}] \
    "$own_tracks tracks of the partition"

set group_pitch [expr {3 * $m6_pitch}]
proc in_strip {y_lo y_hi} {
    global m6_offset m6_pitch group_pitch
    set group [expr {int(floor(($y_lo - $m6_offset + $m6_pitch) / $group_pitch))}]
    set low [expr {$m6_offset + $group * $group_pitch - $m6_pitch / 4}]
    set high [expr {$low + $m6_pitch * 1.5}]
    return [expr {$y_lo >= $low - 1e-6 && $y_hi <= $high + 1e-6}]
}
set on_top_tracks 0
set m6_shapes 0
foreach net [$block getNets] {
    foreach swire [$net getSWires] {
        foreach box [$swire getWires] {
            if {![$box isVia] && [$box getTechLayer] eq $m6} {
                incr m6_shapes
                if {![in_strip [um [$box yMin]] [um [$box yMax]]]} {
                    incr on_top_tracks
                }
            }
        }
    }
}
foreach bterm [$block getBTerms] {
    foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
            if {[$box getTechLayer] eq $m6} {
                incr m6_shapes
                if {![in_strip [um [$box yMin]] [um [$box yMax]]]} {
                    incr on_top_tracks
                }
            }
        }
    }
}
result m6_shapes_on_top_tracks $on_top_tracks [expr {$on_top_tracks == 0}] \
    "$m6_shapes M6 shapes"

# The abstract leaves the top's M6 tracks open: no M6 obstruction or pin within a wire and a
# spacing of a reserved track.
set file [open $::env(ABSTRACT)]
set lef [read $file]
close $file
set layer ""
set blocked 0
set open_tracks 0
set corridor [expr {1.5 * $m6_strap_width}]
set m6_rects [list]
foreach line [split $lef \n] {
    if {[regexp {^\s*LAYER\s+(\S+)\s*;} $line -> layer]} {
        continue
    }
    if {$layer eq "M6" && [regexp {^\s*RECT\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)\s*;} $line -> x0 y0 x1 y1]} {
        lappend m6_rects [list $y0 $y1]
    }
}
set die_top [um [$die yMax]]
for {set track $m6_reserved_phase} {1} {incr track 3} {
    set y [expr {$m6_offset + $track * $m6_pitch}]
    if {$y > $die_top} {
        break
    }
    set free 1
    foreach rect $m6_rects {
        lassign $rect y0 y1
        if {$y1 > $y - $corridor + 1e-6 && $y0 < $y + $corridor - 1e-6} {
            set free 0
            break
        }
    }
    if {$free} {
        incr open_tracks
    } else {
        incr blocked
    }
}
result abstract_m6_tracks_of_top $open_tracks [expr {$blocked == 0 && $open_tracks > 0}] \
    "$blocked blocked, [llength $m6_rects] M6 shapes in the abstract"

# M6 USE OVER THE BANK COLUMNS
# Over a column M1 to M4 are blocked and M5 runs north-south, so a net with pins on both
# sides of the column crosses it on M6 unless it goes round an end. A net whose pins all lie
# more than detour um inside both ends is counted as crossing, and the count is set against
# the column's free M6 tracks (the partition's, less the straps'). It estimates the use, and
# the global route measures it.
set detour [dbu 10.0]
set columns [dict create]
foreach inst $macros {
    if {[[$inst getMaster] getName] eq $bank_master} {
        set box [$inst getBBox]
        set key [$box xMin]
        if {![dict exists $columns $key]} {
            dict set columns $key [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        }
        lassign [dict get $columns $key] x0 y0 x1 y1
        dict set columns $key [list $x0 [expr {min($y0, [$box yMin])}] $x1 \
            [expr {max($y1, [$box yMax])}]]
    }
}

set strap_ys [list]
foreach swire [[$block findNet VDD] getSWires] {
    foreach box [$swire getWires] {
        if {![$box isVia] && [$box getTechLayer] eq $m6} {
            lappend strap_ys [$box yMin] [$box yMax]
        }
    }
}
foreach swire [[$block findNet VSS] getSWires] {
    foreach box [$swire getWires] {
        if {![$box isVia] && [$box getTechLayer] eq $m6} {
            lappend strap_ys [$box yMin] [$box yMax]
        }
    }
}

set net_boxes [list]
foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} {
        continue
    }
    set xs [list]
    set ys [list]
    foreach iterm [$net getITerms] {
        set box [$iterm getBBox]
        lappend xs [expr {([$box xMin] + [$box xMax]) / 2}]
        lappend ys [expr {([$box yMin] + [$box yMax]) / 2}]
    }
    foreach bterm [$net getBTerms] {
        set box [$bterm getBBox]
        lappend xs [$box xMin]
        lappend ys [$box yMin]
    }
    if {[llength $xs] > 1} {
        lappend net_boxes [list [tcl::mathfunc::min {*}$xs] [tcl::mathfunc::min {*}$ys] \
            [tcl::mathfunc::max {*}$xs] [tcl::mathfunc::max {*}$ys]]
    }
}

foreach key [lsort -integer [dict keys $columns]] {
    lassign [dict get $columns $key] x0 y0 x1 y1
    set free 0
    foreach y [$grid getGridY] {
        if {$y < $y0 || $y > $y1} {
            continue
        }
        set strapped 0
        foreach {low high} $strap_ys {
            if {$y >= $low && $y <= $high} {
                set strapped 1
                break
            }
        }
        if {!$strapped} {
            incr free
        }
    }
    set crossing 0
    foreach box $net_boxes {
        lassign $box nx0 ny0 nx1 ny1
        if {$nx0 < $x0 && $nx1 > $x1 && $ny0 >= $y0 + $detour && $ny1 <= $y1 - $detour} {
            incr crossing
        }
    }
    set share [expr {100.0 * $crossing / $free}]
    result [format "m6_column_x%.1f" [um $x0]] [format "%.0f%%" $share] \
        [expr {$share <= $m6_column_limit}] "$crossing crossing nets, $free free tracks"
}

close $report
if {$failures > 0} {
    error "check_floorplan: $failures checks failed"
}
