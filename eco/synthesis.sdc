# SETUP MARGIN OF THE ECO'S SYNTHESIS
# Appended to the partition's functional constraints for the ECO's synthesis alone. Only the rounding
# registers' cones are taken from that netlist into the routed partition, where the shift registers
# that start the longest cones are clocked about 50 ps after the rounding registers and the new cells
# can only go where release 1.0 left room. Synthesis is therefore given 100 ps more setup
# uncertainty. Sign-off times the partition against its own constraints.
set_clock_uncertainty -setup 120 [get_clocks clk]
