TOP = rgm_carrier
BLACKBOXES =
MACROS = fakeregfile_128x64 fakeram_256x128
CLOCKS = clk
