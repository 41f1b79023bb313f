source [file join [file dirname [info script]] open.tcl]

open_stage 2_floorplan
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set die_width [expr {double([$die xMax]) / $dbu}]
set die_height [expr {double([$die yMax]) / $dbu}]

# SUPPLIES
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# BUMPS
# Columns alternate between the rails at half the bump pitch and are centred on the die.
set column_step [expr {$bump_pitch / 2.0}]
set columns [expr {int(floor(($die_width - $bump_size) / $column_step)) + 1}]
set first_column [expr {($die_width - ($columns - 1) * $column_step) / 2.0}]
set bumps {}
for {set column 0} {$column < $columns} {incr column} {
    set net [expr {$column % 2 ? "VSS" : "VDD"}]
    set x [expr {$first_column + $column * $column_step}]
    set y [expr {$bump_size / 2.0 + ($column % 2) * $column_step}]
    while {$y + $bump_size / 2.0 <= $die_height} {
        lappend bumps [list $net $x $y]
        set y [expr {$y + $bump_pitch}]
    }
}

proc even_straps {grid layer width pitch offset} {
    add_pdn_stripe -grid $grid -layer $layer -width $width -pitch $pitch \
        -spacing [expr {$pitch / 2.0 - $width}] -offset $offset
}

# CORE GRID
# M8 runs parallel to the partitions' M6 pins, so the M7 straps carry the current down to them.
# The M9 pitch divides the bump pitch by an odd number, so that a strap of each rail runs under
# the centre of every bump of that rail.
define_pdn_grid -name core -voltage_domains CORE -starts_with POWER -pins M9
add_pdn_stripe -grid core -layer M1 -width $rail_width -followpins
add_pdn_stripe -grid core -layer M2 -width $rail_width -followpins
add_pdn_stripe -grid core -layer M5 {*}$m5_strap
add_pdn_stripe -grid core -layer M6 {*}$m6_strap
even_straps core M7 [dict get $m7_strap width] [dict get $m7_strap pitch] \
    [expr {[dict get $m7_strap pitch] / 4.0}]
even_straps core M8 [dict get $m8_strap width] [dict get $m8_strap pitch] \
    [expr {[dict get $m8_strap pitch] / 4.0}]
set m9_pitch [expr {$bump_pitch / [dict get $m9_strap per_bump]}]
set m9_offset [expr {fmod($first_column, $m9_pitch)}]
even_straps core M9 [dict get $m9_strap width] $m9_pitch $m9_offset
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch $cut_pitch_m6_m7
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch $cut_pitch_m8_m9

# PARTITIONS
define_pdn_grid -name carriers -macro -cells $carrier_master -voltage_domains CORE
add_pdn_connect -grid carriers -layers {M6 M7} -cut_pitch $cut_pitch_m6_m7

pdngen

# EDGE ROWS UNDER THE PORTS
# The port pins on M5 leave the M5 straps no room to reach the rail along the die edge, so over
# the port span that rail is fed from its ends only. The edge row takes no cells there, from one
# M5 strap pitch before the first pin to one after the last.
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set margin [expr {round([dict get $m5_strap -pitch] * $dbu)}]
foreach {edge row_bottom} [list south 0 north [expr {[$die yMax] - $row_height}]] {
    set pin_xs {}
    foreach bterm [$block getBTerms] {
        if {[$bterm getSigType] in {POWER GROUND}} {
            continue
        }
        foreach bpin [$bterm getBPins] {
            foreach box [$bpin getBoxes] {
                if {($edge eq "south" && [$box yMin] <= [$die yMin]) ||
                    ($edge eq "north" && [$box yMax] >= [$die yMax])} {
                    lappend pin_xs [$box xMin] [$box xMax]
                }
            }
        }
    }
    if {$pin_xs eq {}} {
        continue
    }
    set left [expr {max([$die xMin], [tcl::mathfunc::min {*}$pin_xs] - $margin)}]
    set right [expr {min([$die xMax], [tcl::mathfunc::max {*}$pin_xs] + $margin)}]
    set row_top [expr {$row_bottom + $row_height}]

    # The tap cells there stay, and the blockage steps round them.
    set taken {}
    foreach inst [$block getInsts] {
        set box [$inst getBBox]
        if {[$box yMin] < $row_top && [$box yMax] > $row_bottom && [$box xMax] > $left && [$box xMin] < $right} {
            lappend taken [list [$box xMin] [$box xMax]]
        }
    }
    set start $left
    foreach span [lsort -integer -index 0 $taken] {
        lassign $span from to
        if {$from > $start} {
            odb::dbBlockage_create $block $start $row_bottom $from $row_top
        }
        set start [expr {max($start, $to)}]
    }
    if {$start < $right} {
        odb::dbBlockage_create $block $start $row_bottom $right $row_top
    }
    puts [format "edge row: %s, no cells from x %.3f to %.3f but %d taps" $edge [um $left] [um $right] \
        [llength $taken]]
}

# FEED POINTS
# Points every few microns along each M9 strap of the bump's rail that lies wholly under the
# pad: one file per rail for the grid analysis, and the same points as sign-off power sources.
set m9 [[ord::get_db_tech] findLayer M9]
set toml [open $build_dir/3_pdn.sources.toml w]
puts $toml "# Generated by the top's power grid stage (flow/llobregat_rgm/pdn.tcl) from its bumps and M9"
puts $toml "# straps, and copied here by make top-sources. Do not edit."
puts $toml "\[power\]"
foreach net {VDD VSS} {
    set straps {}
    foreach swire [[$block findNet $net] getSWires] {
        foreach wire [$swire getWires] {
            if {[$wire getTechLayer] eq $m9 && ![$wire isVia]} {
                lappend straps [list [um [$wire xMin]] [um [$wire yMin]] [um [$wire xMax]] [um [$wire yMax]]]
            }
        }
    }
    set out [open $build_dir/3_pdn.$net.sources w]
    set points {}
    foreach bump $bumps {
        lassign $bump bump_net x y
        if {$bump_net ne $net} {
            continue
        }
        set fed 0
        foreach strap $straps {
            lassign $strap left bottom right top
            if {$left < $x - $bump_size / 2.0 || $right > $x + $bump_size / 2.0} {
                continue
            }
            set centre [expr {($left + $right) / 2.0}]
            for {set step [expr {-$bump_size / 2.0 + $bump_source_step / 2.0}]} {$step < $bump_size / 2.0} \
                {set step [expr {$step + $bump_source_step}]} {
                set point_y [expr {$y + $step}]
                if {$point_y < $bottom || $point_y > $top} {
                    continue
                }
                puts $out [format "%.3f, %.3f, %.3f, %.3f" $centre $point_y [expr {$right - $left}] $supply_volts]
                lappend points [format {["M9", %.3f, %.3f]} $centre $point_y]
                incr fed
            }
        }
        if {$fed == 0} {
            error "no $net strap on M9 lies under the bump at [format {%.3f %.3f} $x $y]"
        }
    }
    close $out
    puts $toml "sources.$net = \["
    puts $toml "    [join $points ",\n    "],"
    puts $toml "\]"
}
close $toml
puts "bumps: [llength $bumps] at [format %.1f $bump_pitch] um per rail, columns from x [format %.3f $first_column], M9 straps every [format %.4f $m9_pitch] um per rail"

# CHECKS
# The platform gives M8 and M9 no resistance, which stops the grid analysis.
set_layer_rc -layer M8 -resistance $m8_resistance
set_layer_rc -layer M9 -resistance $m9_resistance
foreach net {VDD VSS} {
    check_power_grid -net $net -floorplanning
}

save_stage 3_pdn
