source [file join [file dirname [info script]] open.tcl]

# One corner a session, because with several loaded the faster views take the slow corner's
# clock to output. Port drivers stay out of the constraints, since a timing model counts the
# driving cell into every arc.
set corner $::env(VIEW_CORNER)
set source [input_path VIEW_SOURCE 5_2_dplace]
set view_dir $build_dir/views
set ::env(NO_PORT_DRIVERS) 1

# Behind the clock tree, clocks are propagated and the port budgets count from the registers'
# mean clock arrival.
set ::clock_tree_built [expr {$source ni {5_1_gplace 5_2_dplace}}]
open_stage $source $corner
if {$::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

# TEST CONTROLS
# Sign-off takes one view a corner for both modes, so the view keeps the arcs of both. The
# functional case analysis is lifted, which would hold the scan-out gates low and leave scan_out
# without a clock arc, and the top's own case analysis selects the mode.
unset_case_analysis [get_ports {scan_en scan_mode}]
file mkdir $view_dir

if {[design_is_routed]} {
    extract_parasitics -for_timing -ext_model_file $platform_dir/rcx_patterns.rules
} else {
    estimate_parasitics -placement
}
write_timing_model -library_name ${design}_$corner $view_dir/${design}_$corner.lib.partial
file rename -force $view_dir/${design}_$corner.lib.partial $view_dir/${design}_$corner.lib

# ABSTRACT
# Every layer in use is blocked over the whole die, and M6 is then opened again on the top's
# tracks. Its obstruction becomes one strip a partition track, as wide as a wire, because the
# spacing table asks 0.072 um from a wider shape and a top wire on a reserved track stands
# 0.032 um from its neighbours.
if {$corner eq "slow"} {
    set lef $view_dir/$design.lef
    write_abstract_lef -bloat_occupied_layers $lef.partial
    set file [open $lef.partial]
    set text [read $file]
    close $file
    set die [[ord::get_db_block] getDieArea]
    set die_width [format %g [um [$die xMax]]]
    set die_height [format %g [um [$die yMax]]]
    set obs [string first "\n  OBS" $text]
    set whole "(\n\\s*LAYER M6 ;)\\s*\n\\s*RECT\\s+0\\s+0\\s+$die_width\\s+$die_height\\s*;"
    if {$obs < 0 || ![regexp -start $obs $whole $text -> layer]} {
        error "no M6 obstruction over the whole die in $lef.partial"
    }
    set half_width [expr {$m6_strap_width / 2}]
    set strips $layer
    for {set track 0} {1} {incr track} {
        if {$track % 3 == $m6_reserved_phase} {
            continue
        }
        set low [expr {$m6_offset + $track * $m6_pitch - $half_width}]
        set high [expr {$low + 2 * $half_width}]
        if {$low >= $die_height} {
            break
        }
        append strips [format "\n     RECT  0 %.3f %s %.3f ;" [expr {max(0.0, $low)}] \
            $die_width [expr {min($die_height, $high)}]]
    }
    set text [string replace $text $obs end \
        [regsub $whole [string range $text $obs end] $strips]]

    # SUPPLY PINS IN PIECES
    # Each full-width M6 strap of VDD and VSS is written as abutting pieces, about as long as the
    # pitch at which the top's M7 straps of one rail cross it. The drop analysis at the top draws
    # a pin shape's current at its centre, so a strap drawn whole takes the partition's current in
    # at its middle alone. The metal is the same.
    set supply_pin_piece 5.4
    foreach net {VDD VSS} {
        set start [string first "\n  PIN $net\n" $text]
        set end [string first "\n  END $net\n" $text $start]
        if {$start < 0 || $end < 0} {
            error "no pin $net in $lef.partial"
        }
        set pin [string range $text $start $end]
        set pieces 0
        set split {}
        foreach line [split $pin "\n"] {
            if {[regexp {^(\s*)RECT\s+([-\d.]+)\s+([-\d.]+)\s+([-\d.]+)\s+([-\d.]+)\s*;$} $line \
                    -> indent x1 y1 x2 y2] && $x2 - $x1 > 2 * $supply_pin_piece} {
                set count [expr {int(round(($x2 - $x1) / $supply_pin_piece))}]
                set step [expr {($x2 - $x1) / $count}]
                for {set piece 0} {$piece < $count} {incr piece} {
                    set low [expr {$x1 + $piece * $step}]
                    set high [expr {$piece == $count - 1 ? $x2 : $x1 + ($piece + 1) * $step}]
                    lappend split [format "%sRECT  %.3f %s %.3f %s ;" $indent $low $y1 $high $y2]
                }
                incr pieces $count
            } else {
                lappend split $line
            }
        }
        if {$pieces == 0} {
            error "no full-width strap of $net in $lef.partial"
        }
        set text [string replace $text $start $end [join $split "\n"]]
        puts "views: $net straps in $pieces pieces"
    }
    set file [open $lef.partial w]
    puts -nonewline $file $text
    close $file
    file rename -force $lef.partial $lef
}
