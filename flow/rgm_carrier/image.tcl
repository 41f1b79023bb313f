source [file join [file dirname [info script]] settings.tcl]

read_lef $tech_lef
foreach lef $cell_lefs {
    read_lef $lef
}
foreach macro $macro_masters {
    read_lef $platform_dir/lef/$macro.lef
}
read_def $::env(IMAGE_DEF)

# CHANGED CELLS
# An ECO's picture marks the cells that its start did not hold, one name a line in IMAGE_MARK. The
# renderer cannot highlight without a display, so their outlines go to IMAGE_MARK_DRAW in pixels of
# a picture of exactly the die, for the image tool to draw.
set resolution [input_path IMAGE_RESOLUTION 0.24]
set area {}
if {[info exists ::env(IMAGE_MARK)]} {
    set block [ord::get_db_block]
    set die [$block getDieArea]
    set units [$block getDbUnitsPerMicron]
    set scale [expr {1.0 / ($resolution * $units)}]
    set area [list -area [list [expr {[$die xMin] / double($units)}] [expr {[$die yMin] / double($units)}] \
        [expr {[$die xMax] / double($units)}] [expr {[$die yMax] / double($units)}]]]
    set file [open $::env(IMAGE_MARK)]
    set names [split [string trim [read $file]] \n]
    close $file
    set draw [open $::env(IMAGE_MARK_DRAW) w]
    foreach name $names {
        set inst [$block findInst $name]
        if {$inst eq "NULL"} {
            error "image: no cell $name"
        }
        set box [$inst getBBox]
        set left [expr {int(([$box xMin] - [$die xMin]) * $scale) - 1}]
        set right [expr {int(ceil(([$box xMax] - [$die xMin]) * $scale)) + 1}]
        set top [expr {int(([$die yMax] - [$box yMax]) * $scale) - 1}]
        set bottom [expr {int(ceil(([$die yMax] - [$box yMin]) * $scale)) + 1}]
        puts $draw "rectangle $left,$top $right,$bottom"
    }
    close $draw
    puts "image: [llength $names] cells marked"
}

# Cells and macros only: the supply straps would cover them, and on a marked picture the
# signal wires would cover the marks.
set hidden {Nets/Power Nets/Ground}
if {[info exists ::env(IMAGE_MARK)]} {
    lappend hidden Nets/Signal Nets/Clock
}
set options [list]
foreach option $hidden {
    lappend options -display_option [list $option false]
}
save_image -resolution $resolution {*}$area {*}$options $::env(IMAGE_PNG)
