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
# The grid's own pins (whole M9 straps and stubs at the die edge) give way to one M9 pin for each
# bump, where the strap runs under it. The bumps are placed as the power grid script places them.
source flow/llobregat_rgm/settings.tcl
set dbu [$tech getDbUnitsPerMicron]
set die [$block getDieArea]
set die_width [expr {double([$die xMax]) / $dbu}]
set die_height [expr {double([$die yMax]) / $dbu}]
set column_step [expr {$bump_pitch / 2.0}]
set columns [expr {int(floor(($die_width - $bump_size) / $column_step)) + 1}]
set first_column [expr {($die_width - ($columns - 1) * $column_step) / 2.0}]

set m9 [$tech findLayer M9]
foreach net {VDD VSS} {
    set term [$block findBTerm $net]
    foreach pin [$term getBPins] {
        odb::dbBPin_destroy $pin
    }
}
set bumps {}
for {set column 0} {$column < $columns} {incr column} {
    set net [expr {$column % 2 ? "VSS" : "VDD"}]
    set x [expr {$first_column + $column * $column_step}]
    set y [expr {$bump_size / 2.0 + ($column % 2) * $column_step}]
    while {$y + $bump_size / 2.0 <= $die_height} {
        set pin [odb::dbBPin_create [$block findBTerm $net]]
        odb::dbBox_create $pin $m9 \
            [expr {round(($x - $m9_width / 2.0) * $dbu)}] [expr {round(($y - $bump_size / 2.0) * $dbu)}] \
            [expr {round(($x + $m9_width / 2.0) * $dbu)}] [expr {round(($y + $bump_size / 2.0) * $dbu)}]
        $pin setPlacementStatus PLACED
        lappend bumps [list $x $y]
        set y [expr {$y + $bump_pitch}]
    }
}
puts "supply pins: [llength $bumps] bumps"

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
            set x [expr {($x_low + $x_high) / 2.0}]
            set low 0.0
            set under {}
            foreach bump $bumps {
                if {abs([lindex $bump 0] - $x) < 0.01} {
                    lappend under [lindex $bump 1]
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
