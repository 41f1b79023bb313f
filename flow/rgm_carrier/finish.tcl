source [file join [file dirname [info script]] open.tcl]

set ::clock_tree_built 1
open_stage 8_drt
file mkdir $report_dir

# FILL
# Filler cells alone, because decap cells added after routing can break spacing to wires.
set fillers [lmap vt {L R SL} {list FILLERxp5_ASAP7_75t_$vt FILLER_ASAP7_75t_$vt}]
filler_placement [concat {*}$fillers]
global_connect
check_placement -verbose
save_stage 9_fill

# FINAL VIEWS
save_stage final
write_verilog $build_dir/final.v.partial
file rename -force $build_dir/final.v.partial $build_dir/final.v
