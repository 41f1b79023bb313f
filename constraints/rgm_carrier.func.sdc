# CLOCK
create_clock -name clk -period 678 [get_ports clk]
set_clock_uncertainty -setup 20 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# DERATES
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05
set sram_cells [get_lib_cells {*/fakeregfile_128x64 */fakeram_256x128}]
# The SRAMs have a typical view only, so they carry twice the derate of the cells.
set_timing_derate -early -cell_delay 0.90 $sram_cells
set_timing_derate -late -cell_delay 1.10 $sram_cells

# TEST CONTROLS
# Functional mode: scan shift and test mode are off.
set_case_analysis 0 [get_ports {scan_en scan_mode}]

# DRIVERS AND LOADS
# Views of the hardened partition are written with NO_PORT_DRIVERS set, because a timing model
# counts the driving cell into every arc.
if {![info exists ::env(NO_PORT_DRIVERS)]} {
    set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
}
set_load 10 [all_outputs]

# PORT BUDGETS
# Every pin is registered on both sides. The partition keeps 40% of the period between pin and
# register, so the top takes 0.6 x 678 = 407 ps.
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]
set budget 407

proc budget_inputs {ports} {
    global outside budget
    set_input_delay {*}$outside -max $budget $ports
    set_input_delay {*}$outside -min 0 $ports
}

proc budget_outputs {ports} {
    global outside budget
    set_output_delay {*}$outside -max $budget $ports
    set_output_delay {*}$outside -min 0 $ports
}

# reset
budget_inputs [get_ports rst_n]

# layer-mapper stream
budget_inputs [get_ports {lm_valid lm_data* lm_symbol_* lm_slot_*}]
budget_outputs [get_ports lm_ready]

# weight entries
budget_inputs [get_ports wt_*]

# configuration, strobe and status
budget_inputs [get_ports {cfg_* beam_strobe beam_strobe_symbol*}]
budget_outputs [get_ports sts_*]

# beam-port stream
budget_inputs [get_ports beam_ready]
budget_outputs [get_ports {beam_valid beam_data* beam_port* beam_bundle* beam_symbol_start beam_symbol_number*}]

# scan
budget_inputs [get_ports {scan_en scan_mode scan_in*}]
budget_outputs [get_ports scan_out*]
