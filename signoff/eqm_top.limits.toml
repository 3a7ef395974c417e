# Pollino-EQM top: limits of the specification

kind = "block"
kit = "asap7"
cells = 24000

[limits]
ir_drop_pct = 1.0

[routing]
top_layer = "M7"
top_supply_layer = "M7"

[power]
macro_mw.fakeram7_128x64 = 3.0
macro_mw.fakeram_256x64 = 3.0
macro_mw.fakeregfile_64x64 = 2.0

# Clocks by mode

[[timing.clock]]
name = ["clk_core"]
modes = ["func"]
period_ns = 1.0
uncertainty_ns = [0.010, 0.030]

[[timing.clock]]
name = ["clk_dma"]
modes = ["func"]
period_ns = 1.25
uncertainty_ns = [0.010, 0.035]

[[timing.clock]]
name = ["clk_ring"]
modes = ["func"]
period_ns = 10.0
uncertainty_ns = [0.010, 0.300]

[[timing.clock]]
name = ["scan_clk"]
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.010, 0.300]

# Drivers and loads of every port

[[timing.port]]
name = ["*"]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 10.0

# Completion interfaces, clk_core

[[timing.port]]
name = ["cpl*_valid", "cpl*_data"]
modes = ["func"]
input_ns = [0.0, 0.400]

[[timing.port]]
name = ["cpl*_wake"]
modes = ["func"]
input_ns = [0.0, 0.550]

[[timing.port]]
name = ["cpl*_ready"]
modes = ["func"]
output_ns = [0.0, 0.400]

# Arm doorbell, clk_core

[[timing.port]]
name = ["arm_valid", "arm_data"]
modes = ["func"]
input_ns = [0.0, 0.550]

[[timing.port]]
name = ["arm_ready"]
modes = ["func"]
output_ns = [0.0, 0.550]

# EQE output, clk_dma

[[timing.port]]
name = ["eqe_valid", "eqe_data", "eqe_addr"]
modes = ["func"]
output_ns = [0.0, 0.560]

[[timing.port]]
name = ["eqe_credit"]
modes = ["func"]
input_ns = [0.0, 0.500]

# MSI-X, clk_dma

[[timing.port]]
name = ["msix_valid", "msix_vector"]
modes = ["func"]
output_ns = [0.0, 0.560]

[[timing.port]]
name = ["msix_ack"]
modes = ["func"]
input_ns = [0.0, 0.560]

# Management ring, clk_ring

[[timing.port]]
name = ["ring_in_data", "ring_in_frame"]
modes = ["func"]
input_ns = [0.0, 5.0]

[[timing.port]]
name = ["ring_out_data", "ring_out_frame"]
modes = ["func"]
output_ns = [0.0, 5.0]

# Scan shift: every port against scan_clk

[[timing.port]]
name = ["*"]
modes = ["shift"]
input_ns = [0.0, 5.0]
output_ns = [0.0, 5.0]

[[goal]]
figure = "bench_completions_per_slice_cycle"
min = 1.0

[[goal]]
figure = "bench_dma_cycles_per_eqe"
max = 2.0

# Outline at 56% starting utilization of the die, counting the cells and macros of
# both levels, from the content at the start of placement at the RTL freeze
# (55,834 um2)
[[goal]]
figure = "die_area_um2"
max = 100200
