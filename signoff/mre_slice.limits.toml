kind = "block"
kit = "asap7"
cells = 52000

[limits]
ir_drop_pct = 0.6

[routing]
top_layer = "M6"
top_supply_layer = "M6"

[power]
macro_mw.fakeregfile_128x64 = 4.0

# scan shift
[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.010, 0.030]

# core
[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 0.8888
uncertainty_ns = [0.010, 0.030]

# outline at RTL freeze, 130.440 x 95.310 um at 53% placed
[[goal]]
figure = "die_area_um2"
max = 12433
