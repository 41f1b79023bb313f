source [file join [file dirname [info script]] open.tcl]

read_db $build_dir/final.odb
set block [ord::get_db_block]
set tech [ord::get_db_tech]

# NETLIST WITH SUPPLIES
# The level's own netlist. Make appends the partition's to the top's.
file mkdir $handoff_dir/parts
set netlist $handoff_dir/parts/$level.pg.v
write_verilog -include_pwr_gnd $netlist.partial
finish_file $netlist

if {$level ne "llobregat_rgm"} {
    exit
}

# SUPPLY PINS AT THE BUMPS
# The grid's own pins (whole M9 straps and stubs at the die edge) give way to M9 pins under each
# bump. The bumps are placed as the power grid script places them.
source flow/llobregat_rgm/settings.tcl
set dbu [$tech getDbUnitsPerMicron]
set die [$block getDieArea]
set die_width [expr {double([$die xMax]) / $dbu}]
set die_height [expr {double([$die yMax]) / $dbu}]
set column_step [expr {$bump_pitch / 2.0}]
set columns [expr {int(floor(($die_width - $bump_size) / $column_step)) + 1}]
set first_column [expr {($die_width - ($columns - 1) * $column_step) / 2.0}]

set m9 [$tech findLayer M9]
set straps {}
foreach net {VDD VSS} {
    foreach swire [[$block findNet $net] getSWires] {
        foreach wire [$swire getWires] {
            if {[$wire getTechLayer] eq $m9 && ![$wire isVia]} {
                dict lappend straps $net [list [$wire xMin] [$wire yMin] [$wire xMax] [$wire yMax]]
            }
        }
    }
    set term [$block findBTerm $net]
    foreach pin [$term getBPins] {
        odb::dbBPin_destroy $pin
    }
}

# Each M9 strap of the bump's rail that lies wholly under the pad gets a pin as tall as the pad,
# as the grid stage feeds them.
set bumps {}
set pins 0
for {set column 0} {$column < $columns} {incr column} {
    set net [expr {$column % 2 ? "VSS" : "VDD"}]
    set x [expr {$first_column + $column * $column_step}]
    set y [expr {$bump_size / 2.0 + ($column % 2) * $column_step}]
    while {$y + $bump_size / 2.0 <= $die_height} {
        set left_edge [expr {round(($x - $bump_size / 2.0) * $dbu)}]
        set right_edge [expr {round(($x + $bump_size / 2.0) * $dbu)}]
        set bottom_edge [expr {round(($y - $bump_size / 2.0) * $dbu)}]
        set top_edge [expr {round(($y + $bump_size / 2.0) * $dbu)}]
        set under 0
        foreach strap [dict get $straps $net] {
            lassign $strap left bottom right top
            if {$left < $left_edge || $right > $right_edge} {
                continue
            }
            set pin [odb::dbBPin_create [$block findBTerm $net]]
            odb::dbBox_create $pin $m9 $left [expr {max($bottom, $bottom_edge)}] \
                $right [expr {min($top, $top_edge)}]
            $pin setPlacementStatus PLACED
            incr under
            incr pins
        }
        if {$under == 0} {
            error "no $net strap on M9 lies under the bump at [format {%.3f %.3f} $x $y]"
        }
        lappend bumps [list $net $x $y]
        set y [expr {$y + $bump_pitch}]
    }
}
puts "supply pins: [llength $bumps] bumps, $pins pins"

# ABSTRACT
write_abstract_lef -bloat_occupied_layers $handoff_dir/$level.lef.partial
set file [open $handoff_dir/$level.lef.partial]
set text [read $file]
close $file

# The blockages are cut to the die. On M9 the whole-die blockage becomes the straps between the
# bumps, so that the SoC's bump cells reach the pins and nothing else.
set obs [string first "\n  OBS" $text]
if {$obs < 0} {
    error "no obstructions in the abstract"
}
set die_rect [format "RECT  0 0 %g %g ;" $die_width $die_height]
set blockages [regsub -all {RECT\s+[-0-9.]+\s+[-0-9.]+\s+[-0-9.]+\s+[-0-9.]+\s*;} \
    [string range $text $obs end] $die_rect]
set straps {}
foreach net {VDD VSS} {
    foreach wire [[$block findNet $net] getSWires] {
        foreach box [$wire getWires] {
            if {[$box getTechLayer] eq "NULL" || [[$box getTechLayer] getName] ne "M9"} {
                continue
            }
            set x_low [expr {double([$box xMin]) / $dbu}]
            set x_high [expr {double([$box xMax]) / $dbu}]
            set low 0.0
            set under {}
            foreach bump $bumps {
                lassign $bump bump_net x y
                if {$bump_net eq $net && $x_low >= $x - $bump_size / 2.0 - 0.001 \
                        && $x_high <= $x + $bump_size / 2.0 + 0.001} {
                    lappend under $y
                }
            }
            foreach y [lsort -real $under] {
                set bottom [expr {$y - $bump_size / 2.0}]
                if {$bottom > $low} {
                    lappend straps [format "     RECT  %g %g %g %g ;" $x_low $low $x_high $bottom]
                }
                set low [expr {$bottom + $bump_size}]
            }
            if {$low < $die_height} {
                lappend straps [format "     RECT  %g %g %g %g ;" $x_low $low $x_high $die_height]
            }
        }
    }
}
if {![regexp {(\n\s*LAYER M9 ;)\n\s*RECT[^\n]*} $blockages whole m9_layer]} {
    error "no M9 blockage in the abstract"
}
set blockages [string map [list $whole "$m9_layer\n[join [lsort -unique $straps] \n]"] $blockages]
set text "[string range $text 0 [expr {$obs - 1}]]$blockages"
set file [open $handoff_dir/$level.lef.partial w]
puts -nonewline $file $text
close $file
finish_file $handoff_dir/$level.lef
