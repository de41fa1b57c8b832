# Sparse-residency load unit, seven-layer ASAP7: the specification's limits
kind = "block"
kit = "asap7"

# Ceiling: twice the planned 134,000 instances
# The first synthesis corrected the planned size from 52,000: with LOOKUP_SLOTS
# at 2, its lowest value, the netlist holds 133,524 instances.
cells = 268000

[limits]
ir_drop_pct = 3.0

# Signals and supply on M1 to M7 only
[routing]
top_layer = "M7"
top_supply_layer = "M7"

# Estimated macro powers
[power.macro_mw]
fakeram_256x128 = 2.0
fakeram_256x64 = 1.2
fakeram7_64x256 = 1.6
fakeregfile_64x64 = 0.8

# Functional clocks
[[timing.clock]]
name = "core_clk"
modes = ["func"]
period_ns = 0.9375
uncertainty_ns = [0.008, 0.028]

[[timing.clock]]
name = "mmu_clk"
modes = ["func"]
period_ns = 1.25
uncertainty_ns = [0.008, 0.035]

# Scan shift, both clock ports driven by the tester
[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.035]

# Port budgets by interface, both directions of each
[[timing.port]]
name = ["req_*", "wb_*"]
modes = ["func"]
input_ns = [0.0, 0.375]
output_ns = [0.0, 0.375]
against = "mean"

[[timing.port]]
name = "l1req_*"
modes = ["func"]
input_ns = [0.0, 0.420]
output_ns = [0.0, 0.420]
against = "mean"

[[timing.port]]
name = "l1ret_*"
modes = ["func"]
input_ns = [0.0, 0.470]
output_ns = [0.0, 0.470]
against = "mean"

[[timing.port]]
name = ["l2req_*", "l2fill_*"]
modes = ["func"]
input_ns = [0.0, 0.515]
output_ns = [0.0, 0.515]
against = "mean"

[[timing.port]]
name = ["mmu_tx_*", "mmu_rx_*"]
modes = ["func"]
input_ns = [0.0, 0.625]
output_ns = [0.0, 0.625]
against = "mean"

# Driver and load at every port, clocks included
[[timing.port]]
name = "*"
driver = "BUFx4_ASAP7_75t_L"
load_ff = 5.0

# Throughput and latency, from the bench's workload run
[[goal]]
figure = "bench_hit_warps_per_cycle"
min = 1.0

[[goal]]
figure = "bench_return_gbps"
min = 136.0

[[goal]]
figure = "bench_hit_latency_cycles"
max = 8

[[goal]]
figure = "bench_return_latency_cycles"
max = 4

# All 16 macros present (18,232 um2)
[[goal]]
figure = "macro_area_um2"
min = 18200

# Outline frozen with the RTL: die 574.56 x 164.16 um at 46% starting utilization
[[goal]]
figure = "die_area_um2"
max = 94320
