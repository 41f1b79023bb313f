# START DATABASE OF THE TOP'S ECO
# The frozen check of release 1.1's top compares its final layout with release 1.0's. Release
# 1.1's top DEF is release 1.0's byte for byte, and the check refuses a start that is the final
# file itself, while the timer that it runs cannot read the database that the router saved. This
# session rebuilds release 1.0's top as an OpenROAD database from release 1.0's final DEF and the
# abstract of release 1.0's partition, which is what that DEF was routed against.
source [file join [file dirname [info script]] settings.tcl]

set start_def [input_path ECO_START_DEF build/llobregat_rgm/final.def]
set start_db $::env(ECO_START_DB)
read_lef $tech_lef
foreach lef $cell_lefs {
    read_lef $lef
}
read_lef $carrier_lef
read_def $start_def
write_db $start_db.partial
file rename -force $start_db.partial $start_db
