# ECO OF RELEASE 1.1 AT THE TOP
# The top keeps release 1.0's layout. Its final DEF is read against the ECO partition's abstract,
# which must give every partition pin that the routes reach, and written as the ECO's final DEF and
# database. The netlist stays release 1.0's final one, since a netlist written from a DEF loses the
# synthesized names of unconnected wires.
source [file join [file dirname [info script]] open.tcl]

set start_def [input_path ECO_START_DEF build/llobregat_rgm/final.def]
read_lefs
read_def $start_def
file mkdir $build_dir
write_db $build_dir/final.odb.partial
write_def $build_dir/final.def.partial
foreach view {odb def} {
    file rename -force $build_dir/final.$view.partial $build_dir/final.$view
}
