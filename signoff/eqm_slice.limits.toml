# Completion slice: limits of the specification

kind = "block"
kit = "asap7"
cells = 40000

[limits]
ir_drop_pct = 2.0

[routing]
top_layer = "M6"
top_supply_layer = "M6"

[power]
macro_mw.fakeregfile_128x64 = 2.0
macro_mw.fakeram_256x64 = 3.0

[[timing.clock]]
name = ["clk_core"]
modes = ["func"]
period_ns = 1.0
uncertainty_ns = [0.010, 0.030]

[[timing.clock]]
name = ["scan_clk"]
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.010, 0.300]

[[goal]]
figure = "bench_completions_per_slice_cycle"
min = 1.0

# Outline at 56% starting utilization of the slice's own core, from its content
# at the start of placement at the RTL freeze (5,957 um2 of cells and macros)
[[goal]]
figure = "die_area_um2"
max = 11090
