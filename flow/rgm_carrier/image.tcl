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
# An ECO's picture marks the cells that its start did not hold, one name a line in IMAGE_MARK.
if {[info exists ::env(IMAGE_MARK)]} {
    set file [open $::env(IMAGE_MARK)]
    set names [split [string trim [read $file]] \n]
    close $file
    foreach name $names {
        gui::highlight_inst $name 0
    }
    puts "image: [llength $names] cells marked"
}

# Cells and macros only: the supply straps would cover them.
set options [list]
foreach option {Nets/Power Nets/Ground} {
    lappend options -display_option [list $option false]
}
save_image -resolution [input_path IMAGE_RESOLUTION 0.24] {*}$options $::env(IMAGE_PNG)
