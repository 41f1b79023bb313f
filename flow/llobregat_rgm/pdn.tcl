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
define_pdn_grid -name core -voltage_domains CORE -starts_with POWER -pins M9
add_pdn_stripe -grid core -layer M1 -width $rail_width -followpins
add_pdn_stripe -grid core -layer M2 -width $rail_width -followpins
add_pdn_stripe -grid core -layer M5 {*}$m5_strap
add_pdn_stripe -grid core -layer M6 {*}$m6_strap
even_straps core M7 [dict get $m7_strap width] [dict get $m7_strap pitch] \
    [expr {[dict get $m7_strap pitch] / 4.0}]
even_straps core M8 [dict get $m8_strap width] [dict get $m8_strap pitch] \
    [expr {[dict get $m8_strap pitch] / 4.0}]
even_straps core M9 $m9_width $bump_pitch $first_column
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

# FEED POINTS
# Points every few microns on the M9 strap under each bump: one file per rail for the grid
# analysis, and the same points as sign-off power sources.
set toml [open $build_dir/3_pdn.sources.toml w]
puts $toml "\[power\]"
foreach net {VDD VSS} {
    set out [open $build_dir/3_pdn.$net.sources w]
    set points {}
    foreach bump $bumps {
        lassign $bump bump_net x y
        if {$bump_net ne $net} {
            continue
        }
        for {set step [expr {-$bump_size / 2.0 + $bump_source_step / 2.0}]} {$step < $bump_size / 2.0} \
            {set step [expr {$step + $bump_source_step}]} {
            puts $out [format "%.3f, %.3f, %.3f, %.3f" $x [expr {$y + $step}] $m9_width $supply_volts]
            lappend points [format {["M9", %.3f, %.3f]} $x [expr {$y + $step}]]
        }
    }
    close $out
    puts $toml "sources.$net = \[[join $points {, }]\]"
}
close $toml
puts "bumps: [llength $bumps] at [format %.1f $bump_pitch] um per rail, columns from x [format %.3f $first_column]"

# CHECKS
# The platform gives M8 and M9 no resistance, which stops the grid analysis.
set_layer_rc -layer M8 -resistance $m8_resistance
set_layer_rc -layer M9 -resistance $m9_resistance
foreach net {VDD VSS} {
    check_power_grid -net $net -floorplanning
}

save_stage 3_pdn
