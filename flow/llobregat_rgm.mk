TOP = llobregat_rgm
# The partition is hardened on its own and linked here by its ports.
BLACKBOXES = rgm_carrier
MACROS =
CLOCKS = clk pclk
