# UNIT REGIONS
# Fences for global placement alone. Without them the placer spread the corner turn's operands
# and selects from the lanes to the spine edge, and their nets crossed the western columns.

proc bank_columns {} {
    set columns [dict create]
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] getName] ne $::bank_master} {
            continue
        }
        set box [$inst getBBox]
        set key [$box xMin]
        if {![dict exists $columns $key]} {
            dict set columns $key [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        }
        lassign [dict get $columns $key] x0 y0 x1 y1
        dict set columns $key [list $x0 [expr {min($y0, [$box yMin])}] $x1 \
            [expr {max($y1, [$box yMax])}]]
    }
    set boxes [lmap key [lsort -integer [dict keys $columns]] {dict get $columns $key}]
    if {[llength $boxes] != 4} {
        error "regions: expected four bank columns, found [llength $boxes]"
    }
    return $boxes
}

proc bus_bit {name} {
    if {[regexp {\[(\d+)\][^\[]*$} [string map {\\ {}} $name] -> bit]} {
        return $bit
    }
    return {}
}

# Region of a register or of a cell placed by name, or none. Every register of the corner turn
# but the rotator's stands in the middle, the element registers included, so that only the
# lanes' operands leave it westwards.
proc named_region {inst} {
    set name [string map {\\ {}} [$inst getName]]
    set sequential [[$inst getMaster] isSequential]
    if {[regexp {^(g_lane|u_weight_store\.)} $name]} {
        return west
    }
    if {[regexp {^u_out_format\.sums} $name]} {
        return [expr {$sequential ? "west" : ""}]
    }
    if {[regexp {^(u_grid_banks\.bank_data|u_corner_turn\.rotated)} $name]} {
        return [expr {[bus_bit $name] < 512 ? "west_channel" : "east_channel"}]
    }
    if {[regexp {^u_corner_turn\.g_half\[(\d)\]} $name -> half]} {
        if {!$sequential} {
            return {}
        }
        return [expr {$half == 0 ? "west_channel" : "east_channel"}]
    }
    if {[regexp {^u_corner_turn\.} $name] && $sequential} {
        return middle
    }
    return {}
}

# The logic cone in front of a register's data pin, within the corner turn and the banks. A
# cell in the cones of two regions stays free.
proc cone_regions {assigned} {
    set block [ord::get_db_block]
    set cone [dict create]
    dict for {inst region} $assigned {
        if {![[$inst getMaster] isSequential]} {
            continue
        }
        set pin [$inst findITerm D]
        if {$pin eq "NULL"} {
            continue
        }
        set queue [list [$pin getNet]]
        set seen [dict create]
        while {[llength $queue] > 0} {
            set queue [lassign $queue net]
            if {$net eq "NULL" || [dict exists $seen $net]} {
                continue
            }
            dict set seen $net 1
            foreach iterm [$net getITerms] {
                if {![$iterm isOutputSignal]} {
                    continue
                }
                set driver [$iterm getInst]
                set master [$driver getMaster]
                if {[$master isSequential] || [$master isBlock] || [dict exists $assigned $driver]} {
                    continue
                }
                if {![regexp {^u_(corner_turn|grid_banks|out_format)\.} [$driver getName]]} {
                    continue
                }
                if {[dict exists $cone $driver]} {
                    if {[dict get $cone $driver] ne $region} {
                        dict set cone $driver shared
                    }
                    continue
                }
                dict set cone $driver $region
                foreach input [$driver getITerms] {
                    if {[$input isInputSignal]} {
                        lappend queue [$input getNet]
                    }
                }
            }
        }
    }
    return $cone
}

proc create_unit_regions {} {
    set block [ord::get_db_block]
    set core [$block getCoreArea]
    lassign [bank_columns] c0 c1 c2 c3
    set margin [dbu $::channel_region_margin]

    set array_ly [expr {[lindex $c0 1] - $margin}]
    set array_uy [expr {[lindex $c0 3] + $margin}]

    # The middle region takes the rows north of the array as well, because in the strip alone
    # the selects timed 140 ps short at global route. The rows south of the array stay free
    # for the write front end, the read control and the formatter's output stage.
    set boxes [dict create \
        west [list [list [$core xMin] [$core yMin] [lindex $c0 0] [$core yMax]]] \
        west_channel [list [list [lindex $c0 2] $array_ly [lindex $c1 0] $array_uy]] \
        middle [list \
            [list [lindex $c1 2] $array_ly [lindex $c2 0] $array_uy] \
            [list [lindex $c0 0] $array_uy [lindex $c3 2] [$core yMax]]] \
        east_channel [list [list [lindex $c2 2] $array_ly [lindex $c3 0] $array_uy]]]

    set assigned [dict create]
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] isBlock]} {
            continue
        }
        set region [named_region $inst]
        if {$region ne ""} {
            dict set assigned $inst $region
        }
    }
    dict for {inst region} [cone_regions $assigned] {
        if {$region ne "shared"} {
            dict set assigned $inst $region
        }
    }

    set regions [dict create]
    set areas [dict create]
    dict for {name box_list} $boxes {
        set region [odb::dbRegion_create $block $name]
        foreach box $box_list {
            odb::dbBox_create $region {*}$box
        }
        dict set regions $name $region
        dict set areas $name 0.0
    }
    dict for {inst name} $assigned {
        [dict get $regions $name] addInst $inst
        set box [$inst getBBox]
        dict set areas $name [expr {[dict get $areas $name] + [um [$box getDX]] * [um [$box getDY]]}]
    }

    set lines [list]
    dict for {name box_list} $boxes {
        set free 0.0
        set corners [list]
        foreach box $box_list {
            lassign $box x0 y0 x1 y1
            lappend corners [format "(%.2f %.2f %.2f %.2f)" [um $x0] [um $y0] [um $x1] [um $y1]]
            set free [expr {$free + [um [expr {$x1 - $x0}]] * [um [expr {$y1 - $y0}]]}]
            foreach inst [$block getInsts] {
                if {[[$inst getMaster] isBlock]} {
                    set macro [$inst getBBox]
                    set halo [dbu $::macro_halo]
                    set dx [expr {min($x1, [$macro xMax] + $halo) - max($x0, [$macro xMin] - $halo)}]
                    set dy [expr {min($y1, [$macro yMax] + $halo) - max($y0, [$macro yMin] - $halo)}]
                    if {$dx > 0 && $dy > 0} {
                        set free [expr {$free - [um $dx] * [um $dy]}]
                    }
                }
            }
        }
        set cells [dict get $areas $name]
        lappend lines [format "region %-13s cells %7.1f um2 of %7.1f (%.0f%%) in %s" \
            $name $cells $free [expr {100.0 * $cells / $free}] [join $corners]]
    }
    return $lines
}

proc remove_unit_regions {} {
    foreach region [[ord::get_db_block] getRegions] {
        foreach inst [$region getRegionInsts] {
            $region removeInst $inst
        }
        odb::dbRegion_destroy $region
    }
}
