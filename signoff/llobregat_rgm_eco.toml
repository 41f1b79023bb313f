# The second file holds the bump feed points of the power grid stage (make top-sources).
include = ["signoff/llobregat_rgm.limits.toml", "signoff/llobregat_rgm.sources.toml"]
design = "eco/llobregat_rgm.json"

# The top's layout is release 1.0's, read against the ECO partition's abstract (make eco-top), and
# its GDS is merged again with the ECO partition's.
[files]
synth = "build/llobregat_rgm/1_synth.v"
def = "build/eco/llobregat_rgm/final.def"
gds = "build/eco/llobregat_rgm/final.gds"

# ECO
# The start is release 1.0's top as a database that the check's timer reads, rebuilt from release
# 1.0's final DEF and partition abstract (make eco-top-start). The check refuses release 1.0's DEF
# as the start, since it equals the final DEF byte for byte, and cannot read the database that the
# router saved (a newer schema).
[frozen]
start = "build/eco/llobregat_rgm/start.odb"
keep = ["netlist", "placement", "clock_tree", "base_layers", "pins", "outline"]
reason = "release 1.1 changes the partition alone, and the top keeps release 1.0's layout"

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
lef = "build/eco/rgm_carrier/views/rgm_carrier.lef"
gds = "build/eco/rgm_carrier/final.gds"
lib = { slow = "build/eco/rgm_carrier/views/rgm_carrier_slow.lib", typical = "build/eco/rgm_carrier/views/rgm_carrier_typical.lib", fast = "build/eco/rgm_carrier/views/rgm_carrier_fast.lib" }
report = "build/signoff/rgm_carrier_eco/report.json"

# CROSSINGS
# Shift mode holds both resets inactive, so the reset entry covers the functional mode alone.
[[crossing]]
scheme = "reset"
from = ["rst_n", "presetn"]
modes = ["func"]
reason = "both resets are asserted asynchronously and released through their reset synchronisers"

[[crossing]]
scheme = "synchroniser"
from = ["u_apb_regs.request"]
reason = "request of the configuration exchange, held high until the acknowledge returns"

[[crossing]]
scheme = "synchroniser"
from = ["u_config_core.acknowledge"]
reason = "acknowledge of the configuration exchange, held high until the request falls"

[[crossing]]
scheme = "synchroniser"
from = ["u_core_reset_sync.stage_q*"]
reason = "the synchronised core reset, which tells the APB side that the core is out of reset"

[[crossing]]
scheme = "qualified"
from = ["u_apb_regs.tx_*"]
reason = "configuration held by the APB side while the request is high, loaded by the core after the request synchroniser"

[[crossing]]
scheme = "qualified"
from = ["u_config_core.rx_*"]
reason = "core copy and status held by the core while the acknowledge is high, taken by the APB side after the acknowledge synchroniser"

# SCAN
[[inserted]]
hold = { scan_en = 0, scan_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "flops are swapped to scan flops after the floorplan and stitched by location after global placement"

# UNREAD INPUTS
# The widest writable register field is N_PRB (bits 8:0); every other bit ignores writes.
[[allow]]
what = "unread_input"
names = ["apb_pwdata[9]", "apb_pwdata[10]", "apb_pwdata[11]", "apb_pwdata[12]", "apb_pwdata[13]", "apb_pwdata[14]", "apb_pwdata[15]", "apb_pwdata[16]", "apb_pwdata[17]", "apb_pwdata[18]", "apb_pwdata[19]", "apb_pwdata[20]", "apb_pwdata[21]", "apb_pwdata[22]", "apb_pwdata[23]", "apb_pwdata[24]", "apb_pwdata[25]", "apb_pwdata[26]", "apb_pwdata[27]", "apb_pwdata[28]", "apb_pwdata[29]", "apb_pwdata[30]", "apb_pwdata[31]"]
reason = "APB write data bits 31 to 9 are ignored, since no register has a writable field above bit 8 (interface specification, APB registers)"

# ENABLE RULES
# As in release 1.0, from the patched copy: its bench rounds half to even, and its cases are those
# of the patched model.
[[extra_bench]]
top = "llobregat_rgm_tb"
files = ["build/eco/src/tb/llobregat_rgm_tb.sv", "build/eco/src/tb/rgm_enable_rules.sv"]
plusargs = ["+test=workload", "+test=stalls +seed=1", "+test=apb", "+test=core_reset +seed=2", "+test=apb_reset +seed=3", "+test=framing", "+test=carriers", "+test=slot_switch", "+test=nprb_sweep +cases=build/eco/src/tests/cases", "+test=latency", "+test=ties"]
