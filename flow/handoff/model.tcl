source [file join [file dirname [info script]] open.tcl]

# The timing model of the routed level at one corner, on the parasitics of its own SPEF. Port
# drivers stay out of the constraints, since a timing model counts the driving cell into every arc.
set lib $handoff_dir/${level}_$corner.lib
set ::env(NO_PORT_DRIVERS) 1

read_libraries
read_db $build_dir/final.odb
read_spef $handoff_dir/${level}_$corner.spef
set ::clock_tree_built 1
read_sdc constraints/$level.func.sdc
set_propagated_clock [all_clocks]

write_timing_model -library_name ${level}_$corner $lib.partial
finish_file $lib
