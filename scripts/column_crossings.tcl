source [file join [file dirname [info script]] .. flow rgm_carrier open.tcl]

set database [input_path CROSSINGS_DB $build_dir/7_grt.odb]
set report_file [input_path CROSSINGS_REPORT $report_dir/column_crossings.txt]
set top_classes 12

read_db $database
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set m6 [$tech findLayer M6]

# UNITS
# Register and cell names keep the RTL hierarchy. Cells that the layout added (buffers,
# inverters of the repair, hold buffers) are looked through to the unit that drives or
# receives the signal.
proc unit_of {inst} {
    set name [$inst getName]
    set master [$inst getMaster]
    if {[$master isBlock]} {
        if {[string match u_grid_banks.* $name]} {
            return "bank macros"
        }
        return "weight tables"
    }
    switch -glob -- $name {
        u_write_front.* {return "write front end"}
        u_read_control.* {return "read control"}
        u_grid_banks.* {return "grid bank registers"}
        u_corner_turn.rotated* {return "corner turn rotator"}
        u_corner_turn.operand* {return "corner turn operands"}
        u_corner_turn.g_select* {return "corner turn selects"}
        u_corner_turn.* {return "corner turn logic"}
        u_weight_store.* {return "weight store"}
        g_lane* {return "mixing lanes"}
        u_out_format.* {return "output formatter"}
    }
    if {[string match SDF* [$master getName]] || [string match DFF* [$master getName]]} {
        return "pin registers"
    }
    return "top logic"
}

proc looked_through {inst} {
    if {[[$inst getMaster] isBlock]} {
        return 0
    }
    set master [[$inst getMaster] getName]
    if {![string match BUF* $master] && ![string match INV* $master] && ![string match HB* $master]} {
        return 0
    }
    return [regexp {^(rebuffer|input|output|load_slew|remap|hold|split|wire|max_length|place|repair)} \
        [$inst getName]]
}

proc input_net {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
            return [$iterm getNet]
        }
    }
    return NULL
}

proc output_net {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
            return [$iterm getNet]
        }
    }
    return NULL
}

proc driver_unit {net} {
    for {set depth 0} {$depth < 40} {incr depth} {
        if {[llength [$net getBTerms]] > 0} {
            foreach bterm [$net getBTerms] {
                if {[$bterm getIoType] eq "INPUT"} {
                    return "partition pins"
                }
            }
        }
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver [$iterm getInst]
                break
            }
        }
        if {$driver eq ""} {
            return "none"
        }
        if {![looked_through $driver]} {
            return [unit_of $driver]
        }
        set net [input_net $driver]
        if {$net eq "NULL"} {
            return "none"
        }
    }
    return "none"
}

proc sink_units {net} {
    set units [dict create]
    set queue [list $net]
    set seen [dict create]
    while {[llength $queue] > 0} {
        set queue [lassign $queue net]
        if {[dict exists $seen [$net getId]]} {
            continue
        }
        dict set seen [$net getId] 1
        foreach bterm [$net getBTerms] {
            if {[$bterm getIoType] eq "OUTPUT"} {
                dict set units "partition pins" 1
            }
        }
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} {
                continue
            }
            set inst [$iterm getInst]
            if {[looked_through $inst]} {
                set next [output_net $inst]
                if {$next ne "NULL"} {
                    lappend queue $next
                }
                continue
            }
            set pin [[$iterm getMTerm] getName]
            if {$pin in {SI SE}} {
                dict set units scan 1
            } else {
                dict set units [unit_of $inst] 1
            }
        }
    }
    return [lsort [dict keys $units]]
}

# BANK COLUMNS
set columns [dict create]
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne $bank_master} {
        continue
    }
    set box [$inst getBBox]
    set key [$box xMin]
    if {![dict exists $columns $key]} {
        dict set columns $key [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
    lassign [dict get $columns $key] x0 y0 x1 y1
    dict set columns $key [list $x0 [expr {min($y0, [$box yMin])}] $x1 [expr {max($y1, [$box yMax])}]]
}
set column_keys [lsort -integer [dict keys $columns]]
if {[llength $column_keys] != 4} {
    error "expected four bank columns, found [llength $column_keys]"
}

# M6 CAPACITY
# Free tracks are the partition's M6 tracks that no supply strap covers.
set strap_spans [list]
foreach supply {VDD VSS} {
    foreach swire [[$block findNet $supply] getSWires] {
        foreach box [$swire getWires] {
            if {![$box isVia] && [$box getTechLayer] eq $m6} {
                lappend strap_spans [list [$box yMin] [$box yMax]]
            }
        }
    }
}
set free_tracks [list]
foreach y [[$block findTrackGrid $m6] getGridY] {
    set strapped 0
    foreach span $strap_spans {
        if {$y >= [lindex $span 0] && $y <= [lindex $span 1]} {
            set strapped 1
            break
        }
    }
    if {!$strapped} {
        lappend free_tracks $y
    }
}
set free_tracks [lsort -integer $free_tracks]

set gcells [$block getGCellGrid]
if {$gcells eq "NULL"} {
    error "no global route in $database"
}
set grid_x [$gcells getGridX]
set grid_y [$gcells getGridY]
set die [$block getDieArea]
lappend grid_x [$die xMax]
lappend grid_y [$die yMax]

proc cell_index {grid value} {
    set low 0
    set high [expr {[llength $grid] - 2}]
    while {$low < $high} {
        set middle [expr {($low + $high + 1) / 2}]
        if {[lindex $grid $middle] <= $value} {
            set low $middle
        } else {
            set high [expr {$middle - 1}]
        }
    }
    return $low
}

set row_capacity [dict create]
foreach y $free_tracks {
    dict incr row_capacity [cell_index $grid_y $y]
}

# CROSSINGS
# M6 use is counted on the edge between a gcell and its eastern neighbour, by the nets whose
# M6 guides cover both. A net crosses a column on M6 when an M6 guide of its global route covers the column's middle.
# A net with pins on both sides that has no such guide crosses in a street or round an end.
set m6_use [dict create]
set classes [dict create]
set on_m6 [dict create]
set elsewhere [dict create]
set routed 0
foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} {
        continue
    }
    set guides [$net getGuides]
    if {[llength $guides] > 0} {
        incr routed
    }
    set net_cells [dict create]
    set crossed [dict create]
    foreach guide $guides {
        if {[$guide getLayer] ne $m6} {
            continue
        }
        set box [$guide getBox]
        set gx0 [cell_index $grid_x [$box xMin]]
        set gx1 [cell_index $grid_x [expr {[$box xMax] - 1}]]
        set gy0 [cell_index $grid_y [$box yMin]]
        set gy1 [cell_index $grid_y [expr {[$box yMax] - 1}]]
        for {set gx $gx0} {$gx <= $gx1} {incr gx} {
            for {set gy $gy0} {$gy <= $gy1} {incr gy} {
                dict set net_cells $gx,$gy 1
            }
        }
        foreach key $column_keys {
            lassign [dict get $columns $key] x0 y0 x1 y1
            set middle [expr {($x0 + $x1) / 2}]
            if {[$box xMin] <= $middle && [$box xMax] >= $middle && [$box yMax] > $y0 && [$box yMin] < $y1} {
                dict set crossed $key 1
            }
        }
    }
    foreach cell [dict keys $net_cells] {
        lassign [split $cell ,] gx gy
        if {[dict exists $net_cells [expr {$gx + 1}],$gy]} {
            dict incr m6_use $cell
        }
    }

    set xs [list]
    foreach iterm [$net getITerms] {
        set box [$iterm getBBox]
        lappend xs [expr {([$box xMin] + [$box xMax]) / 2}]
    }
    foreach bterm [$net getBTerms] {
        lappend xs [[$bterm getBBox] xMin]
    }
    if {[llength $xs] < 2} {
        continue
    }
    set net_x0 [tcl::mathfunc::min {*}$xs]
    set net_x1 [tcl::mathfunc::max {*}$xs]
    set both_sides [list]
    foreach key $column_keys {
        lassign [dict get $columns $key] x0 y0 x1 y1
        if {$net_x0 < $x0 && $net_x1 > $x1} {
            lappend both_sides $key
        }
    }
    if {[dict size $crossed] == 0 && [llength $both_sides] == 0} {
        continue
    }

    if {[$net getSigType] eq "CLOCK"} {
        set class "clock"
    } else {
        set sinks [sink_units $net]
        if {"scan" in $sinks && [llength $sinks] == 1} {
            set class "scan"
        } else {
            set class "[driver_unit $net] > [join $sinks {, }]"
        }
    }
    foreach key $column_keys {
        if {[dict exists $crossed $key]} {
            dict incr on_m6 $key
            dict incr classes $key,$class
        } elseif {$key in $both_sides} {
            dict incr elsewhere $key
        }
    }
}
if {$routed == 0} {
    error "no global route guides in $database"
}

# REPORT
proc tile_share {cell} {
    global m6_use row_capacity
    lassign [split $cell ,] gx gy
    if {![dict exists $row_capacity $gy]} {
        return inf
    }
    return [expr {100.0 * [dict get $m6_use $cell] / [dict get $row_capacity $gy]}]
}

set text ""
set worst_die 0.0
set worst_die_cell ""
foreach cell [dict keys $m6_use] {
    set share [tile_share $cell]
    if {$share > $worst_die} {
        set worst_die $share
        set worst_die_cell $cell
    }
}
lassign [split $worst_die_cell ,] gx gy
set over 0
foreach cell [dict keys $m6_use] {
    if {[tile_share $cell] > 100.0} {
        incr over
    }
}
append text [format "die: tightest M6 gcell edge %.0f%% at (%.1f, %.1f) um, %d gcell edges over 100%%\n\n" \
    $worst_die [um [lindex $grid_x $gx]] [um [lindex $grid_y $gy]] $over]

append text [format "%-8s %8s %8s %8s %10s %8s\n" column free on_m6 share elsewhere tightest]
foreach key $column_keys {
    lassign [dict get $columns $key] x0 y0 x1 y1
    set free 0
    foreach y $free_tracks {
        if {$y >= $y0 && $y <= $y1} {
            incr free
        }
    }
    set worst 0.0
    set gx0 [cell_index $grid_x $x0]
    set gx1 [cell_index $grid_x [expr {$x1 - 1}]]
    dict for {cell count} $m6_use {
        lassign [split $cell ,] gx gy
        if {$gx >= $gx0 && $gx <= $gx1 && [lindex $grid_y $gy] >= $y0 && [lindex $grid_y $gy] < $y1} {
            set worst [expr {max($worst, [tile_share $cell])}]
        }
    }
    set count [expr {[dict exists $on_m6 $key] ? [dict get $on_m6 $key] : 0}]
    set around [expr {[dict exists $elsewhere $key] ? [dict get $elsewhere $key] : 0}]
    append text [format "x%-7.1f %8d %8d %7.0f%% %10d %7.0f%%\n" [um $x0] $free $count \
        [expr {100.0 * $count / $free}] $around $worst]
}

foreach key $column_keys {
    lassign [dict get $columns $key] x0 y0 x1 y1
    append text [format "\ncolumn x%.1f, nets on M6 by driving unit > receiving units\n" [um $x0]]
    set rows [list]
    dict for {name count} $classes {
        if {[string match $key,* $name]} {
            lappend rows [list [string range $name [string length $key,] end] $count]
        }
    }
    set rows [lsort -integer -decreasing -index 1 $rows]
    set rest 0
    foreach row [lrange $rows $top_classes end] {
        incr rest [lindex $row 1]
    }
    foreach row [lrange $rows 0 [expr {$top_classes - 1}]] {
        append text [format "  %6d  %s\n" [lindex $row 1] [lindex $row 0]]
    }
    if {$rest > 0} {
        append text [format "  %6d  %d other classes\n" $rest [expr {[llength $rows] - $top_classes}]]
    }
}

file mkdir [file dirname $report_file]
set file [open $report_file w]
puts -nonewline $file $text
close $file
puts -nonewline $text
