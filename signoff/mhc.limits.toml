# Bivalve-MHC sign-off limits, from the statement of work
kind = "block"
kit = "asap7"

# Planned size is about 48,000 placed instances; this ceiling is twice that
cells = 96000

[limits]
ir_drop_pct = 2.5

[routing]
top_layer = "M7"
top_supply_layer = "M7"

# Macro power for IR analysis, in mW per instance
[power]
macro_mw.fakeram_256x128 = 4.0
macro_mw.fakeram_256x64 = 2.5
macro_mw.fakeregfile_128x64 = 2.0

# Clocks by mode
[[timing.clock]]
name = ["core_clk"]
modes = ["func"]
period_ns = 1.0667
uncertainty_ns = [0.008, 0.032]

[[timing.clock]]
name = ["apb_pclk"]
modes = ["func"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.032]

[[timing.clock]]
name = ["*"]
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.032]

# Port budgets, functional mode
[[timing.port]]
name = ["hit0_*", "hit1_*", "push_*"]
modes = ["func"]
input_ns = [0.0, 0.43]
output_ns = [0.0, 0.43]

[[timing.port]]
name = ["launch_*", "pop_*"]
modes = ["func"]
input_ns = [0.0, 0.48]
output_ns = [0.0, 0.48]

[[timing.port]]
name = ["drain_*"]
modes = ["func"]
input_ns = [0.0, 0.58]
output_ns = [0.0, 0.58]

[[timing.port]]
name = ["apb_*"]
modes = ["func"]
input_ns = [0.0, 4.5]
output_ns = [0.0, 4.5]

# Scan ports in every mode, and every port in scan shift: half the clock period
[[timing.port]]
name = ["scan_*"]
modes = ["func", "shift"]
input_pct = [0.0, 50.0]
output_pct = [0.0, 50.0]

[[timing.port]]
name = ["*"]
modes = ["shift"]
input_pct = [0.0, 50.0]
output_pct = [0.0, 50.0]

# Drivers and loads, every port and mode
[[timing.port]]
name = ["*"]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10.0

# Sustained throughput and culling latency, from the workload run of the bench
[[goal]]
figure = "bench_hit_rate"
min = 0.5

[[goal]]
figure = "bench_stack_rate"
min = 1.0

[[goal]]
figure = "bench_cull_latency_cycles"
max = 8

# Outline at RTL freeze: 1.6:1 at 52% starting utilization, die 278.208 x 174.960 um
[[goal]]
figure = "die_area_um2"
max = 48700
