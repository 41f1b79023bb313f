# The second file lists the start cells that the first ECO stage removed (make eco-removed).
include = ["signoff/rgm_carrier.limits.toml", "signoff/rgm_carrier_eco.removed.toml"]
design = "eco/rgm_carrier.json"

# A run on the first ECO stage names its DEF with -D layout=build/eco/rgm_carrier/10_1_eco_place.def.
[vars]
layout = "build/eco/rgm_carrier/final.def"

[files]
synth = "build/eco/rgm_carrier/1_synth.v"
def = "$layout"
gds = "build/eco/rgm_carrier/final.gds"

# ECO
# Release 1.1 changes only the cones of the formatter's rounding registers. Every other start cell
# keeps its place, and the ports, pins, outline and clock tree stay those of release 1.0.
[frozen]
start = "build/rgm_carrier/final.def"
keep = ["ports", "pins", "pin_order", "outline", "clock_tree", "placement"]
reason = "the first ECO stage removes the old cones of the rounding registers, which release 1.1 replaces with the patched netlist's"

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "cells_added"
max = 1500

# MODES
[[mode]]
name = "func"
sdc = ["constraints/rgm_carrier.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/rgm_carrier.shift.sdc"]

# PORT BUDGETS
# The partition keeps 40% of the period between pin and register, and the top the other 60%.
[[timing.port]]
name = "*"
modes = ["func"]
input_ns = [0.0, 0.407]
output_ns = [0.0, 0.407]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 10
against = "mean"

[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 6.0]
output_ns = [0.0, 6.0]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 10
against = "mean"

# MACROS
[[macro]]
name = "fakeregfile_128x64"
model = ["rtl/macro_models/fakeregfile_128x64.sv"]

[[macro]]
name = "fakeram_256x128"
model = ["rtl/macro_models/fakeram_256x128.sv"]

# SCAN
[[inserted]]
hold = { scan_en = 0, scan_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "flops are swapped to scan flops after the floorplan and stitched by location after global placement"

# ENABLE RULES
# As in release 1.0, from the patched copy: its bench rounds half to even, and its cases are those
# of the patched model.
[[extra_bench]]
top = "llobregat_rgm_tb"
files = ["build/eco/src/rtl/rgm_reset_sync.sv", "build/eco/src/rtl/rgm_station.sv", "build/eco/src/rtl/rgm_apb_regs.sv", "build/eco/src/rtl/rgm_config_core.sv", "build/eco/src/rtl/rgm_input_dist.sv", "build/eco/src/rtl/rgm_weight_dist.sv", "build/eco/src/rtl/rgm_merger.sv", "build/eco/src/rtl/llobregat_rgm.sv", "build/eco/src/tb/llobregat_rgm_tb.sv", "build/eco/src/tb/rgm_enable_rules.sv"]
plusargs = ["+test=workload", "+test=stalls +seed=1", "+test=apb", "+test=core_reset +seed=2", "+test=apb_reset +seed=3", "+test=framing", "+test=carriers", "+test=slot_switch", "+test=nprb_sweep +cases=build/eco/src/tests/cases", "+test=latency", "+test=ties"]
