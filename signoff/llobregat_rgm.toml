include = "signoff/llobregat_rgm.limits.toml"
design = "designs/llobregat_rgm.json"

[files]
synth = "build/llobregat_rgm/1_synth.v"
def = "build/llobregat_rgm/final.def"
gds = "build/llobregat_rgm/final.gds"

# MODES
[[mode]]
name = "func"
sdc = ["constraints/llobregat_rgm.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/llobregat_rgm.shift.sdc"]

# MACROS
[[macro]]
name = "fakeregfile_128x64"
model = ["rtl/macro_models/fakeregfile_128x64.sv"]

[[macro]]
name = "fakeram_256x128"
model = ["rtl/macro_models/fakeram_256x128.sv"]

[[macro]]
name = "rgm_carrier"
lef = "build/rgm_carrier/views/rgm_carrier.lef"
gds = "build/rgm_carrier/views/rgm_carrier.gds"
lib = { slow = "build/rgm_carrier/views/rgm_carrier_slow.lib", typical = "build/rgm_carrier/views/rgm_carrier_typical.lib", fast = "build/rgm_carrier/views/rgm_carrier_fast.lib" }

# CROSSINGS

# SCAN
[[inserted]]
hold = { scan_en = 0, scan_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "flops are swapped to scan flops after the floorplan and stitched by location after global placement"

# POWER
[power]
macro_mw.fakeregfile_128x64 = 1.6
macro_mw.fakeram_256x128 = 2.4
