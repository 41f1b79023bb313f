source [file join [file dirname [info script]] open.tcl]

set_thread_count $threads
read_lefs
read_libraries slow
read_verilog $netlist
link_design $design
read_sdc $sdc_func

set block [ord::get_db_block]
set tech [ord::get_db_tech]

# AREA AT PLACEMENT START
# Cells as they will stand after the scan swap, and the macros.
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
        continue
    }
    foreach {plain scan} $scan_swap {
        if {[string match $plain* [$master getName]]} {
            set vt [string range [$master getName] [string length $plain] end]
            set scan_master [[ord::get_db] findMaster $scan$vt]
            set area [expr {[um [$scan_master getWidth]] * [um [$scan_master getHeight]]}]
        }
    }
    set cell_area [expr {$cell_area + $area}]
}

# OUTLINE
# Rounds a length up to the next value of the form step * n + rest.
proc round_up {length grid} {
    lassign $grid step rest
    set n [expr {int(ceil(($length - $rest) / $step - 1e-9))}]
    return [expr {$step * $n + $rest}]
}

set site [[lindex [[ord::get_db] getLibs] 0] findSite asap7sc7p5t]
set site_width [um [$site getWidth]]
set row_height [um [$site getHeight]]

# Sizes the die for a core of the given area at the aspect ratio, both margins included.
proc outline {core_area} {
    global aspect_ratio core_margin width_grid height_grid site_width row_height
    set margin [expr {2 * $core_margin}]
    set a $aspect_ratio
    set b [expr {-$margin * (1 + $aspect_ratio)}]
    set c [expr {$margin * $margin - $core_area}]
    set width [expr {(-$b + sqrt($b * $b - 4 * $a * $c)) / (2 * $a)}]
    set core_width [expr {$site_width * round(($width - $margin) / $site_width)}]
    set core_height [expr {$row_height * round(($aspect_ratio * $width - $margin) / $row_height)}]
    set die_width [round_up [expr {$core_width + $margin}] $width_grid]
    set die_height [round_up [expr {$core_height + $margin}] $height_grid]
    return [list $die_width $die_height $core_width $core_height]
}

# MACRO PLACES
# Banks 0-7 form the western pair and 8-15 the eastern one, four to a column, counted from the
# north. The western column of each pair is flipped (MY) so that both columns face the channel
# between them. The tables stand at the west edge, the western one flipped, facing each other.
proc bank_index {inst} {
    if {![regexp {u_bank\\?\[?(\d+)} [$inst getName] -> index]} {
        error "no bank index in [$inst getName]"
    }
    return $index
}

proc table_index {inst} {
    if {![regexp {u_table\\?\[?(\d+)} [$inst getName] -> index]} {
        error "no table index in [$inst getName]"
    }
    return $index
}

proc snap {value step} {
    return [expr {$step * floor($value / $step + 1e-9)}]
}

# The pins of a bank stand in a column 0.024 um wide at one edge, and where the M5 tracks fall
# on that column decided how many violations the router left at it: some 1,500 where a track
# ran along its edge, and also at the western edges (R0) where a track ran through its middle.
# Each column therefore moves east by up to seven sites, to put an M5 track through the middle
# of its pins at an eastern edge (MY), and halfway between two tracks at a western edge.
proc pins_on_m5_track {x orient width} {
    global site_width
    set m5_offset 0.012
    set m5_pitch 0.048
    if {$orient eq "R0"} {
        set pin_x [expr {$x + 0.012 - $m5_pitch / 2}]
    } else {
        set pin_x [expr {$x + $width - 0.012}]
    }
    set best_x $x
    set best_gap inf
    for {set sites 0} {$sites < 8} {incr sites} {
        set phase [expr {fmod($pin_x + $sites * $site_width - $m5_offset, $m5_pitch)}]
        set gap [expr {min($phase, $m5_pitch - $phase)}]
        if {$gap < $best_gap - 1e-6} {
            set best_gap $gap
            set best_x [expr {$x + $sites * $site_width}]
        }
    }
    return $best_x
}

proc place_macros {} {
    global block bank_master table_master bank_rows table_channel pair_channel middle_strip
    global east_strip site_width macro_halo array_south_share bank_gap
    set core [$block getCoreArea]
    set core_lx [um [$core xMin]]
    set core_ly [um [$core yMin]]
    set core_ux [um [$core xMax]]
    set core_uy [um [$core yMax]]
    set core_mid [expr {($core_ly + $core_uy) / 2}]

    # M4 pins of both macros sit at 0.060 + 0.144 k, so a macro on a multiple of 0.048 puts
    # them on the M4 tracks.
    set track_step 0.048

    set bank [[ord::get_db] findMaster $bank_master]
    set bank_width [um [$bank getWidth]]
    set bank_height [um [$bank getHeight]]
    set bank_step [expr {$bank_height + $bank_gap}]
    set column_height [expr {$bank_rows * $bank_step - $bank_gap}]
    set column_ly [expr {$core_ly + ($core_uy - $core_ly - $column_height) * $array_south_share}]
    set column_ly [snap $column_ly $track_step]

    set east_column_x [expr {$core_ux - $east_strip - $bank_width}]
    set columns [list]
    foreach pair {1 0} {
        lappend columns [list $east_column_x R0 [expr {8 * $pair + 4}]]
        set west_column_x [expr {$east_column_x - $pair_channel - $bank_width}]
        lappend columns [list $west_column_x MY [expr {8 * $pair}]]
        set east_column_x [expr {$west_column_x - $middle_strip - $bank_width}]
    }
    set array_west $west_column_x

    foreach inst [$block getInsts] {
        if {[[$inst getMaster] getName] ne $bank_master} {
            continue
        }
        set index [bank_index $inst]
        foreach column $columns {
            lassign $column x orient first
            if {$index >= $first && $index < $first + $bank_rows} {
                set x [expr {$core_lx + [snap [expr {$x - $core_lx}] $site_width]}]
                set x [pins_on_m5_track $x $orient $bank_width]
                set y [expr {$column_ly + ($bank_rows - 1 - ($index - $first)) * $bank_step}]
                $inst setPlacementStatus PLACED
                place_macro -macro_name [$inst getName] -location [list $x $y] \
                    -orientation $orient -exact -allow_overlap
            }
        }
    }

    set table [[ord::get_db] findMaster $table_master]
    set table_width [um [$table getWidth]]
    set table_height [um [$table getHeight]]
    set table_ly [snap [expr {$core_mid - $table_height / 2}] $track_step]
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] getName] ne $table_master} {
            continue
        }
        set x [expr {$core_lx + [snap $macro_halo $site_width]}]
        set orient MY
        if {[table_index $inst] == 1} {
            set x [expr {$x + [snap [expr {$table_width + $table_channel}] $site_width]}]
            set orient R0
        }
        $inst setPlacementStatus PLACED
        place_macro -macro_name [$inst getName] -location [list $x $table_ly] \
            -orientation $orient -exact -allow_overlap
        set tables_east [expr {$x + $table_width}]
    }

    set lanes_width [expr {$array_west - $tables_east}]
    puts "floorplan: lane region between the tables and the bank array is $lanes_width um wide"
    if {$lanes_width < 0} {
        error "the bank array overlaps the weight tables"
    }
}

# CORE, MACROS, TAPS
# Taps come out of the same 62%, so the core is sized twice: once without them, and once
# with the tap area that the first try gave.
set tap_area 0.0
foreach try {1 2} {
    set core_area [expr {($cell_area + $macro_area + $tap_area) / $target_utilization}]
    lassign [outline $core_area] die_width die_height core_width core_height
    set core_ux [expr {$core_margin + $core_width}]
    set core_uy [expr {$core_margin + $core_height}]
    initialize_floorplan -site asap7sc7p5t \
        -die_area [list 0 0 $die_width $die_height] \
        -core_area [list $core_margin $core_margin $core_ux $core_uy]
    place_macros

    tapcell -tapcell_master $tap_cell -endcap_master $tap_cell -distance $tap_distance \
        -halo_width_x $macro_halo -halo_width_y $macro_halo
    set tap_area 0.0
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] getName] eq $tap_cell} {
            set box [$inst getBBox]
            set tap_area [expr {$tap_area + [um [$box getDX]] * [um [$box getDY]]}]
        }
    }
    if {$try == 1} {
        tapcell_ripup -tap_prefix TAP_ -endcap_prefix PHY_
    }
}

set utilization [expr {($cell_area + $macro_area + $tap_area) / ($core_width * $core_height)}]
puts [format "floorplan: die %.3f x %.3f um, core %.3f x %.3f um" \
    $die_width $die_height $core_width $core_height]
puts [format "floorplan: cells after scan swap %.1f um2, macros %.1f um2, taps %.1f um2" \
    $cell_area $macro_area $tap_area]
puts [format "floorplan: utilization at placement start %.2f%%" [expr {100 * $utilization}]]

# TRACKS
# The platform's tracks, then M6 again without the top's phase.
source $platform_dir/openRoad/make_tracks.tcl
set m6 [$tech findLayer M6]
odb::dbTrackGrid_destroy [$block findTrackGrid $m6]
set group_pitch [expr {3 * $m6_pitch}]
foreach phase {0 1 2} {
    if {$phase == $m6_reserved_phase} {
        continue
    }
    make_tracks M6 -x_offset 0.012 -x_pitch 0.048 \
        -y_offset [expr {$m6_offset + $phase * $m6_pitch}] -y_pitch $group_pitch
}

# ROUTING LAYERS
set_routing_layers -signal $signal_layers -clock $clock_layers

# HALOS
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        set halo [dbu $macro_halo]
        $inst setHalo $halo $halo $halo $halo
        $inst setPlacementStatus FIRM
    }
}

# PINS
# Ports are taken group by group in the order of the data flow, and spread evenly over the
# southern half of the east edge, taking the pin layers in turn. Each pin goes to the nearest
# track of its layer that no other pin holds.
proc bus_order {a b} {
    regexp {^([^\[]*)(\[(\d+)\])?$} $a -> base_a - bit_a
    regexp {^([^\[]*)(\[(\d+)\])?$} $b -> base_b - bit_b
    if {$base_a ne $base_b} {
        return 0
    }
    return [expr {($bit_a eq "" ? 0 : $bit_a) - ($bit_b eq "" ? 0 : $bit_b)}]
}

set ports [list]
foreach bterm [$block getBTerms] {
    if {[[$bterm getNet] getSigType] in {POWER GROUND}} {
        continue
    }
    lappend ports [$bterm getName]
}

set places [list]
set taken [list]
foreach group $pin_groups {
    if {[llength $places] > 0} {
        for {set gap 0} {$gap < $pin_group_gap} {incr gap} {
            lappend places {}
        }
    }
    foreach pattern $group {
        set matched [list]
        foreach port $ports {
            if {$port ni $taken && [string match $pattern $port]} {
                lappend matched $port
            }
        }
        if {[llength $matched] == 0} {
            error "pin group pattern $pattern matches no port"
        }
        set matched [lsort -command bus_order [lsort $matched]]
        lappend places {*}$matched
        lappend taken {*}$matched
    }
}
foreach port $ports {
    if {$port ni $taken} {
        error "port $port is in no pin group"
    }
}

set die [$block getDieArea]
set die_ux [um [$die xMax]]
set band_ly [expr {[um [$die yMin]] + [lindex $pin_band 0]}]
set band_uy [expr {([um [$die yMin]] + [um [$die yMax]]) / 2 - [lindex $pin_band 1]}]
set place_pitch [expr {($band_uy - $band_ly) / [llength $places]}]

# M6 tracks under the supply straps (see POWER GRID in the settings) take no pin.
set tracks [dict create]
foreach layer $pin_layers {
    set grid [$block findTrackGrid [$tech findLayer $layer]]
    set free [list]
    foreach y [lsort -real [lmap y [$grid getGridY] {um $y}]] {
        set group [expr {int(floor(($y - $m6_offset) / $group_pitch + 1e-6))}]
        if {$layer eq "M6" && $group % $m6_strap_groups == $m6_strap_phase} {
            continue
        }
        lappend free $y
    }
    dict set tracks $layer $free
}

set pin_count 0
set used [dict create]
for {set i 0} {$i < [llength $places]} {incr i} {
    set port [lindex $places $i]
    if {$port eq ""} {
        continue
    }
    set layer [lindex $pin_layers [expr {$pin_count % [llength $pin_layers]}]]
    incr pin_count
    set want [expr {$band_ly + ($i + 0.5) * $place_pitch}]
    set best ""
    foreach y [dict get $tracks $layer] {
        if {[dict exists $used $layer,$y]} {
            continue
        }
        if {$best eq "" || abs($y - $want) < abs($best - $want)} {
            set best $y
        }
    }
    dict set used $layer,$best 1
    set width [um [[$tech findLayer $layer] getWidth]]
    place_pin -pin_name $port -layer $layer \
        -location [list [expr {$die_ux - $pin_length / 2}] $best] \
        -pin_size [list $pin_length $width]
}
puts [format "floorplan: %d pins from %.2f to %.2f um on the east edge, %.3f um apart" \
    $pin_count $band_ly $band_uy $place_pitch]

# REPORT
file mkdir $report_dir
set report [open $report_dir/2_floorplan.txt w]
puts $report [format "die_um %.3f %.3f" $die_width $die_height]
puts $report [format "core_um %.3f %.3f %.3f %.3f" $core_margin $core_margin $core_ux $core_uy]
puts $report [format "cell_area_after_scan_um2 %.2f" $cell_area]
puts $report [format "macro_area_um2 %.2f" $macro_area]
puts $report [format "tap_area_um2 %.2f" $tap_area]
puts $report [format "utilization_pct %.2f" [expr {100 * $utilization}]]
close $report

save_stage 2_floorplan
