# CLOCKS
create_clock -name clk -period 678 [get_ports clk]
create_clock -name pclk -period 10000 [get_ports pclk]
set_clock_uncertainty -setup 20 [get_clocks {clk pclk}]
set_clock_uncertainty -hold 8 [get_clocks {clk pclk}]

# DERATES
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# TEST CONTROLS
# Functional mode: scan shift and test mode are off.
set_case_analysis 0 [get_ports {scan_en scan_mode}]

# DRIVERS AND LOADS
# Views are written with NO_PORT_DRIVERS set, because a timing model counts the driving cell into
# every arc.
if {![info exists ::env(NO_PORT_DRIVERS)]} {
    set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
}
set_load 10 [all_outputs]

# PORT BUDGETS
source /opt/signoff/sdc.tcl

proc budget_inputs {reference delay ports} {
    set_input_delay {*}$reference -max $delay $ports
    set_input_delay {*}$reference -min 0 $ports
}

proc budget_outputs {reference delay ports} {
    set_output_delay {*}$reference -max $delay $ports
    set_output_delay {*}$reference -min 0 $ports
}

# clk: layer mappers
set core [at_mean_arrival clk]
budget_inputs $core 300 [get_ports {lm*_valid lm*_data* lm*_symbol_* lm*_slot_*}]
budget_outputs $core 340 [get_ports lm*_ready]

# clk: weight stream
budget_inputs $core 270 [get_ports {wt_valid wt_data* wt_header}]
budget_outputs $core 340 [get_ports wt_ready]

# clk: beam-port bus and strobe
budget_inputs $core 300 [get_ports {bp_strobe bp_strobe_symbol*}]
budget_outputs $core 340 [get_ports {bp_valid* bp_data* bp_port* bp_bundle* bp_symbol_start* bp_symbol_number*}]

# clk: scan
budget_inputs $core 300 [get_ports {scan_en scan_mode}]
budget_inputs $core 300 [delete_from_list [get_ports scan_in*] [get_ports {scan_in[35]}]]
budget_outputs $core 340 [delete_from_list [get_ports scan_out*] [get_ports {scan_out[35]}]]

# The partition's timing view keeps the setup arc of each chain's scan input. Inside the partition
# that input reaches only the scan flops' SI pins, which scan_en at 0 never selects in this mode,
# so the arc is false here. Hold stays checked.
set_false_path -setup -to [get_pins {u_carrier*/scan_in[*]}]
# Synthesis reads the partitions as black boxes, so the next exception applies only where their
# timing views are read.
if {[llength [get_lib_cells -quiet */rgm_carrier]]} {
    # The partitions' chains leave through scan-out gates that scan_mode at 0 holds low in this
    # mode. Their timing views carry the shift-mode arc from clk to scan_out and cannot show the
    # gate, so setup through those pins is false here. Hold stays checked. The scan shift check
    # shows every scan_out at 0 in functional mode on the final netlists, and the testbench
    # asserts it at the top's ports.
    set_false_path -setup -through [get_pins {u_carrier*/scan_out[*]}]
}

# pclk: APB
set apb [at_mean_arrival pclk]
budget_inputs $apb 4000 [get_ports {apb_psel apb_penable apb_pwrite apb_paddr* apb_pwdata*}]
budget_outputs $apb 4000 [get_ports {apb_prdata* apb_pready apb_pslverr}]

# pclk: scan
# Chain 35 runs in the APB domain.
budget_inputs $apb 300 [get_ports {scan_in[35]}]
budget_outputs $apb 340 [get_ports {scan_out[35]}]

# RESETS
# The core reset is asserted asynchronously and released through its reset synchroniser, so it is
# bounded and has no hold check.
set_max_delay 678 -ignore_clock_latency -from [get_ports rst_n]
# The core reset is asynchronous, see above.
set_false_path -hold -from [get_ports rst_n]
# The APB reset is asserted asynchronously and released through its reset synchroniser.
set_max_delay 678 -ignore_clock_latency -from [get_ports presetn]
# The APB reset is asynchronous, see above.
set_false_path -hold -from [get_ports presetn]

# CLOCK DOMAIN CROSSINGS
# Configuration goes from pclk to clk through the request and acknowledge synchronisers, with held
# data that the acknowledge qualifies. The bound of one core period keeps the data well ahead of
# its qualifier.
set_max_delay 678 -ignore_clock_latency -from [get_clocks pclk] -to [get_clocks clk]
# Crossing from pclk to clk, asynchronous, so hold is not checked.
set_false_path -hold -from [get_clocks pclk] -to [get_clocks clk]
# Status goes back from clk to pclk the same way, under the same bound.
set_max_delay 678 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks pclk]
# Crossing from clk to pclk, asynchronous, so hold is not checked.
set_false_path -hold -from [get_clocks clk] -to [get_clocks pclk]
