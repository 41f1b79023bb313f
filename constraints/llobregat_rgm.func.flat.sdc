# SCAN INPUTS
# Functional mode holds scan_en and scan_mode at 0, so no scan flop captures its SI pin. The top's
# own constraints cut these paths at the partitions' scan_in pins, which a flat netlist does not
# have, so flat timing cuts the same paths at the scan_in ports.
set_false_path -setup -from [get_ports {scan_in[*]}]
