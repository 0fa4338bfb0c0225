# cpe_top: the specification's limits for the engine's top level

kind = "block"
kit = "asap7"

# planned size of the top's own logic 15,000 cells; this ceiling is twice that
cells = 30000

[timing]
max_slew_ns = 0.090
max_delay_ns = 0.909

# clocks by mode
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

[[timing.clock]]
name = "pclk"
modes = ["func", "shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.027]

# port budgets in functional mode
[[timing.port]]
name = "curve_*"
modes = ["func"]
input_ns = [0.0, 0.320]
output_ns = [0.0, 0.320]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 10

[[timing.port]]
name = "quote_*"
modes = ["func"]
input_ns = [0.0, 0.455]
output_ns = [0.0, 0.455]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 10

[[timing.port]]
name = "book_*"
modes = ["func"]
input_ns = [0.0, 0.410]
output_ns = [0.0, 0.410]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 10

[[timing.port]]
name = "apb_*"
modes = ["func"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 10

[limits]
ir_drop_pct = 1.75

[routing]
top_layer = "M7"
top_supply_layer = "M9"

# full revaluation of a conflict-free book: 1,024 cycles plus fill
[[goal]]
figure = "bench_reval_cycles"
max = 1072

# outline at RTL freeze: the 2:1 bounding box of the L (872.64 x 436.32 um)
[[goal]]
figure = "die_area_um2"
max = 380751
