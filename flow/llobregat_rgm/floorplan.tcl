source [file join [file dirname [info script]] open.tcl]

set_thread_count $threads
read_lefs
read_libraries
read_verilog $netlist
link_design $top_module
read_sdc $sdc_func

set db [ord::get_db]
set tech [$db getTech]
set dbu [$tech getDbUnitsPerMicron]

proc um {value} {
    return [expr {double($value) / $::dbu}]
}

proc dbu {value} {
    return [expr {round($value * $::dbu)}]
}

proc gcd {a b} {
    while {$b != 0} {
        lassign [list $b [expr {$a % $b}]] a b
    }
    return $a
}

proc lcm {a b} {
    return [expr {$a / [gcd $a $b] * $b}]
}

proc snap_up {value step} {
    return [expr {(($value + $step - 1) / $step) * $step}]
}

# SIZES FROM THE VIEWS
set master [$db findMaster $carrier_master]
set carrier_width [$master getWidth]
set carrier_height [$master getHeight]
foreach lib [$db getLibs] {
    if {[set site [$lib findSite $site_name]] ne "NULL"} {
        break
    }
}
set site_width [$site getWidth]
set row_height [$site getHeight]

set grid_x $site_width
set grid_y $row_height
foreach name $carrier_grid_layers {
    set layer [$tech findLayer $name]
    if {[$layer getDirection] eq "HORIZONTAL"} {
        set grid_y [lcm $grid_y [$layer getPitchY]]
    } else {
        set grid_x [lcm $grid_x [$layer getPitchX]]
    }
}

# OUTLINE
set west_x 0
set east_x [snap_up [expr {$carrier_width + [dbu $spine_width]}] $grid_x]
set die_width [snap_up [expr {$east_x + $carrier_width}] $site_width]
set south_y [expr {max(1, round([dbu $foot_height] / double($grid_y))) * $grid_y}]

# The channel is the grid step nearest to its aim that stays within the limit.
set north_edge [expr {$south_y + $carrier_height}]
set north_y {}
for {set candidate [snap_up $north_edge $grid_y]} {$candidate - $north_edge <= [dbu $channel_limit]} \
    {incr candidate $grid_y} {
    if {$north_y eq {} || abs($candidate - $north_edge - [dbu $channel_height]) <
        abs($north_y - $north_edge - [dbu $channel_height])} {
        set north_y $candidate
    }
}
if {$north_y eq {}} {
    error "no channel within [format %.3f $channel_limit] um on a grid of [um $grid_y] um"
}
set die_height [snap_up [expr {$north_y + $carrier_height + [dbu $head_height]}] $row_height]
puts [format "floorplan: partition %.3f x %.3f, die %.3f x %.3f, spine %.3f, channel %.3f, foot %.3f, head %.3f, grid %.3f x %.3f" \
    [um $carrier_width] [um $carrier_height] [um $die_width] [um $die_height] \
    [um [expr {$east_x - $carrier_width}]] [um [expr {$north_y - $south_y - $carrier_height}]] \
    [um $south_y] [um [expr {$die_height - $north_y - $carrier_height}]] [um $grid_x] [um $grid_y]]

initialize_floorplan -die_area [list 0 0 [um $die_width] [um $die_height]] \
    -core_area [list 0 0 [um $die_width] [um $die_height]] -site $site_name
source $platform_dir/openRoad/make_tracks.tcl
set block [ord::get_db_block]
set_routing_layers -signal $signal_layers -clock $clock_layers

# PARTITIONS
set corner_origin [dict create \
    NW [list $west_x $north_y] \
    NE [list $east_x $north_y] \
    SW [list $west_x $south_y] \
    SE [list $east_x $south_y]]
set carrier_of_place {}
foreach {name place orientation} $carrier_places {
    lassign [dict get $corner_origin $place] x y
    place_macro -macro_name $name -location [list [um $x] [um $y]] -orientation $orientation -exact
    [$block findInst $name] setPlacementStatus FIRM
    dict set carrier_of_place $place $name
}

# Pins of a mirrored instance that miss the top's tracks are reported, as the router must then
# reach them off the grid.
foreach {name place orientation} $carrier_places {
    set missed {}
    foreach iterm [[$block findInst $name] getITerms] {
        if {[[$iterm getMTerm] getSigType] in {POWER GROUND}} {
            continue
        }
        foreach {layer geometry} [concat {*}[$iterm getGeometries]] {
            set tracks [$block findTrackGrid $layer]
            if {[$layer getDirection] eq "HORIZONTAL"} {
                set centre [expr {([$geometry yMin] + [$geometry yMax]) / 2}]
                set grid [$tracks getGridY]
            } else {
                set centre [expr {([$geometry xMin] + [$geometry xMax]) / 2}]
                set grid [$tracks getGridX]
            }
            set step [expr {[lindex $grid 1] - [lindex $grid 0]}]
            if {($centre - [lindex $grid 0]) % $step != 0} {
                dict incr missed [$layer getName]
            }
        }
    }
    puts "partition $name at $place $orientation: pins off the top's tracks [expr {$missed eq {} ? {none} : $missed}]"
}

# ROWS AND TAPS
cut_rows -halo_width_x $carrier_halo -halo_width_y $carrier_halo
tapcell -distance $tap_distance -tapcell_master $tap_cell \
    -halo_width_x $carrier_halo -halo_width_y $carrier_halo

# STATION FENCES
# A station stands beside the partition pins that it meets, in the spine column next to that
# partition, or in the next column inwards where the first is taken at that height.
set spine_west [snap_up [expr {$carrier_width + [dbu $carrier_halo]}] $site_width]
set spine_east [expr {($east_x - [dbu $carrier_halo]) / $site_width * $site_width}]
set column_width [expr {($spine_east - $spine_west) / 4 / $site_width * $site_width}]

proc pin_span {inst patterns} {
    set heights {}
    foreach iterm [$inst getITerms] {
        foreach pattern $patterns {
            if {[string match $pattern [[$iterm getMTerm] getName]]} {
                lassign [$iterm getAvgXY] ok x y
                lappend heights $y
                break
            }
        }
    }
    if {$heights eq {}} {
        error "no pin of [$inst getName] matches $patterns"
    }
    return [list [tcl::mathfunc::min {*}$heights] [tcl::mathfunc::max {*}$heights]]
}

set taken {}
set fence_middle {}
foreach {kind patterns anchor} $station_groups {
    foreach {carrier place orientation} $carrier_places {
        set c [string range $carrier end end]
        set members {}
        set area 0
        foreach inst [$block getInsts] {
            set name [string map {\\ {}} [$inst getName]]
            foreach pattern $patterns {
                if {[string match [string map [list {{c}} $c] $pattern] $name]} {
                    lappend members $inst
                    set master [$inst getMaster]
                    incr area [expr {[$master getWidth] * [$master getHeight]}]
                    break
                }
            }
        }
        if {$members eq {}} {
            error "no $kind station cell of $carrier matches $patterns"
        }

        set height [snap_up [expr {round($area / ($column_width * $station_fill))}] $row_height]
        if {[lindex $anchor 0] eq "pins"} {
            lassign [pin_span [$block findInst $carrier] [lrange $anchor 1 end]] low high
            set height [expr {max($height, [snap_up [expr {$high - $low}] $row_height])}]
            set middle [expr {($low + $high) / 2}]
        } else {
            lassign $anchor between reference edge
            set edge_y [expr {$edge eq "north" ? ($north_y + $carrier_height + $die_height) / 2 : $south_y / 2}]
            set middle [expr {([dict get $fence_middle $reference $c] + $edge_y) / 2}]
        }
        dict set fence_middle $kind $c $middle
        set bottom [expr {($middle - $height / 2) / $row_height * $row_height}]
        set top [expr {$bottom + $height}]
        set chosen {}
        foreach column [expr {[string index $place 1] eq "W" ? {0 1} : {3 2}}] {
            set free 1
            foreach span [expr {[dict exists $taken $column] ? [dict get $taken $column] : {}}] {
                if {$bottom < [lindex $span 1] && $top > [lindex $span 0]} {
                    set free 0
                }
            }
            if {$free} {
                set chosen $column
                break
            }
        }
        if {$chosen eq {}} {
            error "no spine column is free for the $kind station of $carrier"
        }
        dict lappend taken $chosen [list $bottom $top]
        set left [expr {$spine_west + $chosen * $column_width}]

        set region [odb::dbRegion_create $block "${kind}_station_$c"]
        $region setRegionType EXCLUSIVE
        odb::dbBox_create $region $left $bottom [expr {$left + $column_width}] $top
        foreach inst $members {
            $region addInst $inst
        }
        puts [format "fence: %s station of %s (%s) %d cells, %.1f um2, x %.3f to %.3f, y %.3f to %.3f" \
            $kind $carrier $place [llength $members] [expr {$area / double($dbu * $dbu)}] \
            [um $left] [um [expr {$left + $column_width}]] [um $bottom] [um $top]]
    }
}

foreach {kind patterns edge} $edge_groups {
    set members {}
    foreach inst [$block getInsts] {
        set name [string map {\\ {}} [$inst getName]]
        foreach pattern $patterns {
            if {[string match $pattern $name]} {
                lappend members $inst
                break
            }
        }
    }
    if {$members eq {}} {
        error "no cell of $kind matches $patterns"
    }
    set left [expr {$spine_west + $column_width}]
    set right [expr {$spine_east - $column_width}]
    if {$edge eq "north"} {
        set bottom [snap_up [expr {$north_y + $carrier_height + [dbu $carrier_halo]}] $row_height]
        set top [expr {$die_height / $row_height * $row_height}]
    } else {
        set bottom 0
        set top [expr {($south_y - [dbu $carrier_halo]) / $row_height * $row_height}]
    }
    set region [odb::dbRegion_create $block $kind]
    $region setRegionType EXCLUSIVE
    odb::dbBox_create $region $left $bottom $right $top
    foreach inst $members {
        $region addInst $inst
    }
    puts [format "fence: %s %d cells, x %.3f to %.3f, y %.3f to %.3f" $kind [llength $members] \
        [um $left] [um $right] [um $bottom] [um $top]]
}

# PORTS
# Each edge holds its groups side by side, centred on the spine, every bus in bit order.
proc bus_ports {patterns} {
    set names {}
    foreach pattern $patterns {
        set matched {}
        foreach port [get_ports -quiet $pattern] {
            lappend matched [get_full_name $port]
        }
        if {$matched eq {}} {
            error "no port matches $pattern"
        }
        lappend names {*}[lsort -dictionary $matched]
    }
    return $names
}

proc carrier_inputs {c} {
    return [bus_ports [list lm${c}_valid lm${c}_ready lm${c}_symbol_start lm${c}_symbol_number* \
        lm${c}_slot_parity lm${c}_slot_end lm${c}_data*]]
}

proc carrier_outputs {c} {
    set names {}
    foreach bus {bp_valid bp_symbol_start} {
        lappend names $bus\[$c\]
    }
    foreach {bus width} {bp_symbol_number 4 bp_port 5 bp_bundle 6 bp_data 64} {
        for {set bit [expr {$c * $width}]} {$bit < ($c + 1) * $width} {incr bit} {
            lappend names $bus\[$bit\]
        }
    }
    return $names
}

proc place_index {place} {
    set carrier [dict get $::carrier_of_place $place]
    return [string range $carrier end end]
}

set south_ports [concat \
    [carrier_inputs [place_index SW]] [carrier_inputs [place_index NW]] \
    [bus_ports {wt_valid wt_ready wt_header wt_data*}] \
    [bus_ports {scan_en scan_mode scan_in* scan_out*}] \
    [bus_ports {clk rst_n}] \
    [bus_ports {pclk presetn apb_psel apb_penable apb_pwrite apb_pready apb_pslverr apb_paddr* apb_pwdata* apb_prdata*}] \
    [carrier_inputs [place_index NE]] [carrier_inputs [place_index SE]]]
set north_ports [concat \
    [carrier_outputs [place_index NW]] [carrier_outputs [place_index SW]] \
    [bus_ports {bp_strobe bp_strobe_symbol*}] \
    [carrier_outputs [place_index SE]] [carrier_outputs [place_index NE]]]

set layer [$tech findLayer $pin_layer]
set grid [[$block findTrackGrid $layer] getGridX]
set track_origin [lindex $grid 0]
set track_step [expr {[lindex $grid 1] - [lindex $grid 0]}]
set pin_pitch [expr {$pin_pitch_tracks * $track_step}]
set spine_centre [expr {($carrier_width + $east_x) / 2}]

suppress_message PPL 70
foreach {edge ports y} [list south $south_ports 0 north $north_ports $die_height] {
    set span [expr {([llength $ports] - 1) * $pin_pitch}]
    set first [expr {$track_origin + ($spine_centre - $span / 2 - $track_origin) / $track_step * $track_step}]
    set x $first
    foreach port $ports {
        place_pin -pin_name $port -layer $pin_layer -location [list [um $x] [um $y]] -force_to_die_boundary
        set x [expr {$x + $pin_pitch}]
    }
    puts [format "ports: %d on the %s edge from x %.3f to %.3f" [llength $ports] $edge [um $first] \
        [um [expr {$x - $pin_pitch}]]]
}

# PORT REGISTERS
# The input registers of each side's two carriers are fenced in the foot under their pins, since
# the 300 ps input budget leaves room for a short path only. A fence reaches from the inner end of
# its pins away from the spine until it holds its registers at the stations' fill.
set foot_top [expr {($south_y - [dbu $carrier_halo]) / $row_height * $row_height}]
foreach {side places} $port_register_groups {
    set members {}
    set pin_xs {}
    foreach place $places {
        set c [place_index $place]
        set pattern [string map [list "{c}" $c] $port_register_pattern]
        foreach inst [$block getInsts] {
            if {[string match $pattern [string map {\\ {}} [$inst getName]]]} {
                lappend members $inst
            }
        }
        foreach port [carrier_inputs $c] {
            lassign [[$block findBTerm $port] getFirstPinLocation] ok x y
            lappend pin_xs $x
        }
    }
    if {$members eq {}} {
        error "no port register of the $side side matches $port_register_pattern"
    }
    set area 0
    foreach inst $members {
        set master [$inst getMaster]
        incr area [expr {[$master getWidth] * [$master getHeight]}]
    }
    set width [expr {max([tcl::mathfunc::max {*}$pin_xs] - [tcl::mathfunc::min {*}$pin_xs], \
        round($area / ($foot_top * $station_fill)))}]
    if {$side eq "west"} {
        set right [expr {[tcl::mathfunc::max {*}$pin_xs] / $site_width * $site_width}]
        set left [expr {$right - [snap_up $width $site_width]}]
    } else {
        set left [snap_up [tcl::mathfunc::min {*}$pin_xs] $site_width]
        set right [expr {$left + [snap_up $width $site_width]}]
    }
    set region [odb::dbRegion_create $block ${side}_port_registers]
    $region setRegionType EXCLUSIVE
    odb::dbBox_create $region $left 0 $right $foot_top
    foreach inst $members {
        $region addInst $inst
    }
    puts [format "fence: %s port registers %d cells, %.1f um2, x %.3f to %.3f, y 0 to %.3f" $side \
        [llength $members] [expr {$area / 1e6}] [um $left] [um $right] [um $foot_top]]
}

set unplaced {}
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} {
        continue
    }
    if {[$bterm getFirstPinPlacementStatus] eq "NONE"} {
        lappend unplaced [$bterm getName]
    }
}
if {$unplaced ne {}} {
    error "ports left without a place: $unplaced"
}

save_stage 2_floorplan
