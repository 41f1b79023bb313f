set top $env(TOP)
set out $env(OUT_DIR)
file mkdir $out
set_thread_count $env(THREADS)

# LIBRARIES
# The order is the Makefile's: the first file sets the units.
foreach lib $env(LIBERTY) {
    read_liberty $lib
}
set_dont_use $env(DONT_USE)

# DESIGN RULES
# Registers keep their names and polarity, and none is merged or dropped for being constant, so
# that the sign-off comparison with the RTL pairs them one to one.
set_design_rules -same_polarity
set_register_policy keep
set_keep_registers
set_keep_hierarchy -all -across -min_size 500

# SOURCES
set options [list -top $top]
if {$env(LANES) ne ""} {
    lappend options -parameter LANES=$env(LANES)
}
foreach module $env(BLACKBOX) {
    lappend options -blackbox $module
}
read_rtl {*}$options {*}$env(RTL_FILES)
read_sdc -read_dir /opt/signoff $env(SDC)
# Port budgets count from the mean clock arrival at the registers, so the clock tree that synthesis
# would add in front of every port is taken out.
set_clock_latency 0 [all_clocks]

# SYNTHESIS
synthesize -effort $env(EFFORT) -stages $out/synth_stages
report_results > $out/synth_results.txt
report_estimate > $out/synth_estimate.txt
report_cell_usage -flat > $out/synth_cells.txt
report_checks -path_count 20 > $out/synth_paths.txt
write_register_record -flat $out/synth_registers.tsv
write_netlist -flat -paths $out/1_synth.v
