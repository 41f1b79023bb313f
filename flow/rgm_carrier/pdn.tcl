source [file join [file dirname [info script]] open.tcl]

open_stage 2_floorplan
set block [ord::get_db_block]
set tech [ord::get_db_tech]
file delete {*}[glob -nocomplain $report_dir/3_pdn_*.rpt]

# SUPPLY NETS
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# CORE GRID
define_pdn_grid -name core -voltage_domains CORE
add_pdn_stripe -grid core -layer M1 -width $rail_width -followpins
add_pdn_stripe -grid core -layer M2 -width $rail_width -followpins
add_pdn_stripe -grid core -layer M5 {*}$m5_strap -offset 1.0 -snap_to_grid -starts_with POWER
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}

# MACRO GRIDS
# The SRAMs' supply pins are M4 stripes across the whole macro, crossed here by M5 straps.
define_pdn_grid -name macros -macro -cells $macro_masters -voltage_domains CORE \
    -halo [list $macro_halo $macro_halo $macro_halo $macro_halo]
add_pdn_stripe -grid macros -layer M5 {*}$m5_macro_strap -offset 1.0 -snap_to_grid \
    -starts_with POWER
add_pdn_connect -grid macros -layers {M4 M5}

pdngen -failed_via_report $report_dir/3_pdn_failed_vias.rpt

# M6 STRAPS AND PINS
# pdngen builds no via between an M6 strap of one track's width and M5, at any crossing, and
# a wider strap would cover tracks of the top. The straps, their vias and the
# supply pins on M6 are therefore drawn here. VDD and VSS take phases 0 and 1 of one track
# group in every m6_strap_groups, and each crossing with an M5 strap of the same net gets
# VIA56 cuts at the M5-M6 cut pitch, where the strap holds the cut's whole M5 pad.
set core [$block getCoreArea]
set m6 [$tech findLayer M6]
set via [$tech findVia VIA56]
set half_width [expr {[dbu $m6_strap_width] / 2}]
foreach box [$via getBoxes] {
    if {[[$box getTechLayer] getName] eq "M5"} {
        set m5_reach [$box yMax]
    }
}
set cut_pitch [dbu [lindex $cut_pitch_m5_m6 0]]
set group_pitch [expr {3 * $m6_pitch}]

set strap_count 0
set via_count 0
foreach {name phase} {VDD 0 VSS 1} {
    set net [$block findNet $name]
    set m5_straps [list]
    foreach swire [$net getSWires] {
        foreach box [$swire getWires] {
            if {![$box isVia] && [[$box getTechLayer] getName] eq "M5"} {
                lappend m5_straps $box
            }
        }
    }

    set swire [odb::dbSWire_create $net ROUTED]
    set bterm [$block findBTerm $name]
    if {$bterm eq "NULL"} {
        set bterm [odb::dbBTerm_create $net $name]
    }
    $bterm setSigType [$net getSigType]
    $bterm setIoType INOUT
    $bterm setSpecial

    set first [expr {int(ceil(([um [$core yMin]] + $m6_pitch - $m6_offset) / $group_pitch))}]
    set last [expr {int(floor(([um [$core yMax]] - $m6_pitch - $m6_offset) / $group_pitch))}]
    for {set group $first} {$group <= $last} {incr group} {
        if {$group % $m6_strap_groups != $m6_strap_phase} {
            continue
        }
        set y [dbu [expr {$m6_offset + ($group * 3 + $phase) * $m6_pitch}]]
        set y_lo [expr {$y - $half_width}]
        set y_hi [expr {$y + $half_width}]
        set cuts [list]
        foreach box $m5_straps {
            if {[$box yMin] > $y - $m5_reach || [$box yMax] < $y + $m5_reach} {
                continue
            }
            set count [expr {([$box getDX] - [dbu 0.024]) / $cut_pitch + 1}]
            set x [expr {[$box xCenter] - ($count - 1) * $cut_pitch / 2}]
            for {set cut 0} {$cut < $count} {incr cut} {
                lappend cuts [expr {$x + $cut * $cut_pitch}]
            }
        }

        # A strap near the core's top or bottom edge that crosses no M5 strap is left out.
        if {[llength $cuts] == 0} {
            continue
        }
        odb::dbSBox_create $swire $m6 [$core xMin] $y_lo [$core xMax] $y_hi STRIPE
        set bpin [odb::dbBPin_create $bterm]
        odb::dbBox_create $bpin $m6 [$core xMin] $y_lo [$core xMax] $y_hi
        $bpin setPlacementStatus FIRM
        incr strap_count
        foreach x $cuts {
            odb::dbSBox_create $swire $via $x $y STRIPE
            incr via_count
        }
    }
}
puts "pdn: $strap_count M6 straps with $via_count VIA56 cuts"

# CHECKS
file mkdir $report_dir
foreach net {VDD VSS} {
    check_power_grid -net $net -floorplanning -error_file $report_dir/3_pdn_$net.rpt
}

save_stage 3_pdn
