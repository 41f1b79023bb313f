source [file join [file dirname [info script]] open.tcl]
source [file join [file dirname [info script]] chains.tcl]

open_stage 4_scan

# TIMING-DRIVEN PLACEMENT
set flops [scan_flops_by_clock]
unstitch_chains $flops
global_placement -timing_driven -density $place_density

# CHAINS BY PLACE
stitch_chains $flops $build_dir/5_1_gplace.chains

estimate_parasitics -placement
report_worst_slack -max
report_tns

save_stage 5_1_gplace
