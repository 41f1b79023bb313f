kind = "block"
kit = "asap7"
cells = 140000

[timing]
max_delay_ns = 0.678

[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 0.678
uncertainty_ns = [0.008, 0.020]

[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.020]

[routing]
top_layer = "M6"
top_supply_layer = "M6"

[limits]
ir_drop_pct = 1.0

[power]
macro_mw.fakeregfile_128x64 = 1.6
macro_mw.fakeram_256x128 = 2.4

[[goal]]
figure = "bench_cycles_per_subcarrier"
max = 16.05

[[goal]]
figure = "die_area_um2"
max = 30642
