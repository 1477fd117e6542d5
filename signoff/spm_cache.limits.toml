# spm_cache: the specification's limits for sign-off on ASAP7

kind = "block"
kit = "asap7"

# Planned size is about 47,000 placed cells; this bound is twice that.
cells = 94000

[limits]
# 3% static drop at 1.25 times peak power is 2.4% at peak power.
ir_drop_pct = 2.4

[routing]
top_layer = "M7"

[power]
macro_mw = { fakeram_256x128 = 3.0, fakeregfile_64x64 = 0.8 }

# Clocks by mode. Shift runs every clock at 100 MHz in one phase.
[[timing.clock]]
name = ["*"]
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.035]

[[timing.clock]]
name = ["clk"]
modes = ["func", "bist", "capture"]
period_ns = 1.176
uncertainty_ns = [0.008, 0.035]

[[timing.clock]]
name = ["cfg_clk"]
modes = ["func", "bist", "capture"]
period_ns = 5.0
uncertainty_ns = [0.008, 0.035]

[[timing.clock]]
name = ["tck"]
modes = ["func", "bist", "capture"]
period_ns = 40.0
uncertainty_ns = [0.008, 0.035]

# Port budgets by edge.
[[timing.port]]
name = ["ls0_*", "ls1_*"]
modes = ["func", "bist", "capture"]
input_ns = [0.0, 0.47]
output_ns = [0.0, 0.47]

[[timing.port]]
name = ["axi_*"]
modes = ["func", "bist", "capture"]
input_ns = [0.0, 0.59]
output_ns = [0.0, 0.59]

[[timing.port]]
name = ["dsc_*"]
modes = ["func", "bist", "capture"]
input_ns = [0.0, 0.53]
output_ns = [0.0, 0.53]

[[timing.port]]
name = ["cfg_*"]
modes = ["func", "bist", "capture"]
input_ns = [0.0, 2.5]
output_ns = [0.0, 2.5]

# TAP ports: 12.5% of the TCK period, which is 5 ns at 25 MHz.
[[timing.port]]
name = ["tms", "tdi", "tdo"]
input_pct = [0.0, 12.5]
output_pct = [0.0, 12.5]

[[timing.port]]
name = ["scan_in*", "scan_out*", "scan_en"]
modes = ["shift"]
input_ns = [0.0, 5.0]
output_ns = [0.0, 5.0]

# Functional ports in shift are held to the scan budget.
[[timing.port]]
name = ["*"]
modes = ["shift"]
input_ns = [0.0, 5.0]
output_ns = [0.0, 5.0]

[[timing.port]]
name = ["*"]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 10.0

# Measured by the bench.
[[goal]]
figure = "bench_hits_per_cycle"
min = 2.0

[[goal]]
figure = "bench_load_hit_cycles"
max = 6

[[goal]]
figure = "bench_bist_cycles"
max = 49999

# Outline fixed at RTL freeze: die 216.702 x 173.340 um at 1.25:1, the two bank
# rows setting the core height.
[[goal]]
figure = "die_area_um2"
max = 37564
