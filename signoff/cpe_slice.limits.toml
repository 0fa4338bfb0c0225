# cpe_slice: the specification's limits for one pricing slice

kind = "block"
kit = "asap7"

# planned size 26,000 cells; this ceiling is twice that
cells = 52000

[timing]
max_slew_ns = 0.090

[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 0.909
uncertainty_ns = [0.008, 0.027]

[[timing.clock]]
name = "clk"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.027]

[limits]
ir_drop_pct = 0.75

[routing]
top_layer = "M6"
top_supply_layer = "M6"

[power]
macro_mw.fakeram_256x64 = 4.0
macro_mw.fakeregfile_64x64 = 2.0

# eight book SRAMs and four price banks at full size
[[goal]]
figure = "macro_area_um2"
min = 6554

# outline at RTL freeze: 53% starting utilization, aspect 1:1.3 (135.86 x 176.58 um)
[[goal]]
figure = "die_area_um2"
max = 23991
