# Cowes-SER compact derivative: the base revision's limits, with the outline
# at 60% utilization instead of 52%. Same function, clocks, modes, port
# budgets, edges, layers, static drop and rates.

kind = "block"
kit = "asap7"
cells = 100000

[limits]
ir_drop_pct = 3

[routing]
top_layer = "M7"
top_supply_layer = "M9"

# Macro load for the static drop
[power]
macro_mw = { fakeram_256x128 = 1.2, fakeram_256x64 = 0.8, fakeram7_256x32 = 0.8, fakeram7_64x256 = 0.8 }

# Clocks by mode
[[timing.clock]]
name = "core_clk"
modes = ["func"]
period_ns = 1.0
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name = "ring_clk"
modes = ["func"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name = ["core_clk", "ring_clk"]
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.030]

# Work requests from the scheduler, across the die
[[timing.port]]
name = "req_*"
modes = ["func"]
input_ns = [0.0, 0.55]
output_ns = [0.0, 0.55]
against = "mean"
load_ff = 10

# AXI4 read master to the adjacent fabric router
[[timing.port]]
name = "m_axi_*"
modes = ["func"]
input_ns = [0.0, 0.40]
output_ns = [0.0, 0.40]
against = "mean"

# AXI4 read slave and descriptor stream to the DMA engine
[[timing.port]]
name = ["s_axi_*", "desc_*"]
modes = ["func"]
input_ns = [0.0, 0.45]
output_ns = [0.0, 0.45]
against = "mean"

# Register ring
[[timing.port]]
name = ["ring_in_*", "ring_out_*"]
modes = ["func"]
input_ns = [0.0, 5.0]
output_ns = [0.0, 5.0]
against = "mean"

# Drivers and loads of every port
[[timing.port]]
name = "*"
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5

# Sustained rates and first-descriptor latency
[[goal]]
figure = "bench_inline_beats_per_kcycle"
min = 1000

[[goal]]
figure = "bench_references_per_kcycle"
min = 1000

[[goal]]
figure = "bench_first_descriptor_cycles"
max = 13

# Scalar field rate at the frozen lane count of 8
[[goal]]
figure = "bench_scalar_fields_per_kcycle"
min = 8000

# Outline at 60% utilization at 3:2: the base's die of 78,893 um2 at 52%,
# scaled by 52/60
[[goal]]
figure = "die_area_um2"
max = 68400
