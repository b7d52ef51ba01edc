# ==============================================================================
# ctp.limits.toml : block limits from the specification
# ==============================================================================

kind  = "block"
kit   = "asap7"
cells = 34000                       # twice the top level's own estimate

[limits]
ir_drop_pct = 2.0                   # top share of the 3% per rail

[routing]
top_layer        = "M7"
top_supply_layer = "M9"

[timing]
max_delay_ns = 5.0                  # ring crossings and asynchronous resets

# ------------------------------------------------------------------------------
# Clocks
# ------------------------------------------------------------------------------

# Functional mode
[[timing.clock]]
name           = ["clk"]
modes          = ["func"]
period_ns      = 0.998
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name           = ["ring_clk"]
modes          = ["func"]
period_ns      = 20.0
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name           = ["*"]
modes          = ["func"]
uncertainty_ns = [0.008, 0.030]

# Scan shift mode
[[timing.clock]]
name           = ["*"]
modes          = ["shift"]
period_ns      = 10.0
uncertainty_ns = [0.008, 0.030]

# ------------------------------------------------------------------------------
# Ports
# ------------------------------------------------------------------------------

# Tower and halo word
[[timing.port]]
name      = ["in_*"]
modes     = ["func"]
input_ns  = [0.0, 0.400]
driver    = "BUFx4_ASAP7_75t_R"

# Result words toward the serializers
[[timing.port]]
name      = ["res_*"]
modes     = ["func"]
output_ns = [0.0, 0.450]
load_ff   = 10.0

# Configuration ring
[[timing.port]]
name      = ["ring_*"]
modes     = ["func"]
input_ns  = [0.0, 10.0]
output_ns = [0.0, 10.0]
driver    = "BUFx4_ASAP7_75t_R"
load_ff   = 10.0

# Other ports, functional mode
[[timing.port]]
name      = ["*"]
modes     = ["func"]
input_ns  = [0.0, 0.400]
output_ns = [0.0, 0.450]
driver    = "BUFx4_ASAP7_75t_R"
load_ff   = 10.0

# Every port, scan shift mode
[[timing.port]]
name      = ["*"]
modes     = ["shift"]
input_ns  = [0.0, 4.0]
output_ns = [0.0, 4.0]
driver    = "BUFx4_ASAP7_75t_R"
load_ff   = 10.0

# ------------------------------------------------------------------------------
# Power
# ------------------------------------------------------------------------------

# SRAM power estimate
[power.macro_mw]
fakeram7_64x256 = 4.0

# ------------------------------------------------------------------------------
# Throughput and latency
# ------------------------------------------------------------------------------

# Sustained cycles per crossing
[[goal]]
figure = "bench_crossing_cycles"
max    = 25

# First input word to last result word
[[goal]]
figure = "bench_max_latency_cycles"
max    = 72

# Same latency on every crossing of a run
[[goal]]
figure = "bench_max_latency_spread_cycles"
max    = 0

# Same latency in every run
[[goal]]
figure = "latency_run_spread_cycles"
value  = "bench_max_latency_cycles - bench_min_latency_cycles"
max    = 0

# ------------------------------------------------------------------------------
# Outline
# ------------------------------------------------------------------------------

# Block die from the tile outline at 58% utilization, fixed at RTL freeze
[[goal]]
figure = "die_area_um2"
max    = 41350
