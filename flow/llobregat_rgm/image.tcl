source [file join [file dirname [info script]] settings.tcl]

read_lef $tech_lef
foreach lef $cell_lefs {
    read_lef $lef
}
read_lef $carrier_lef
read_def $::env(IMAGE_DEF)

# The drawing settings act only once the viewer has started, so they run inside it. A routed
# picture keeps the signal wires.
set routing [input_path IMAGE_ROUTING 0]
set drawing [format {
    gui::set_display_controls "Nets/Power" visible false
    gui::set_display_controls "Nets/Ground" visible false
    gui::set_display_controls "Shape Types/Routing/*" visible %s
    gui::set_display_controls "Misc/Instances/*" visible false
    gui::set_display_controls "Misc/Instances/Names" visible true
    gui::set_display_controls "Misc/Scale bar" visible true
    gui::set_display_controls "Misc/Detailed view" visible true
    save_image -width %d %s
} [expr {$routing ? "true" : "false"}] [input_path IMAGE_WIDTH 600] $::env(IMAGE_PNG)]
gui::show $drawing false
