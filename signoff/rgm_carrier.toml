include = "signoff/rgm_carrier.limits.toml"
design = "designs/rgm_carrier.json"

# A run on an earlier stage names its DEF with -D layout=build/rgm_carrier/5_2_dplace.def.
[vars]
layout = "build/rgm_carrier/final.def"

[files]
synth = "build/rgm_carrier/1_synth.v"
def = "$layout"
gds = "build/rgm_carrier/final.gds"

# GOALS OF RELEASE 2.0
# Power at the typical corner on the bench's workload, after clock gating of the SRAMs and of the
# registers that load rarely. The included limits stay as they are.
[[goal]]
figure = "power_mw"
max = 105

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
# Assertions on the enable rules of the weight tables and lanes (interface specification, Enable
# rules), bound to the macros and clock-gate cells inside the design. The design's own bench may
# not reach inside the design (design check, bench/inside), so they run in a second bench: the
# same testbench and runs with tb/rgm_enable_rules.sv. Mutants and coverage count it, a release
# does not.
[[extra_bench]]
top = "llobregat_rgm_tb"
files = ["rtl/rgm_reset_sync.sv", "rtl/rgm_station.sv", "rtl/rgm_apb_regs.sv", "rtl/rgm_config_core.sv", "rtl/rgm_input_dist.sv", "rtl/rgm_weight_dist.sv", "rtl/rgm_merger.sv", "rtl/llobregat_rgm.sv", "tb/llobregat_rgm_tb.sv", "tb/rgm_enable_rules.sv"]
plusargs = ["+test=workload", "+test=stalls +seed=1", "+test=apb", "+test=core_reset +seed=2", "+test=apb_reset +seed=3", "+test=framing", "+test=carriers", "+test=slot_switch", "+test=nprb_sweep", "+test=latency", "+test=ties", "+test=release_order"]
