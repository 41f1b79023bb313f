# The technology LEF comes first, since the abstracts name its layers.
foreach lef $::env(CHECK_LEFS) {
    read_lef $lef
}
foreach lib $::env(CHECK_LIBS) {
    read_liberty $lib
}
puts "read [llength $::env(CHECK_LEFS)] LEF and [llength $::env(CHECK_LIBS)] Liberty files"
