# ==============================================================================
# ctp_tile.limits.toml : tile limits from the specification
# ==============================================================================

kind  = "block"
kit   = "asap7"
cells = 44000                       # twice the tile estimate

[limits]
ir_drop_pct = 1.0                   # tile share of the 3% per rail

[routing]
top_layer        = "M5"
top_supply_layer = "M5"

[timing]
max_delay_ns = 5.0                  # ring crossings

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
# Outline
# ------------------------------------------------------------------------------

# Tile die at 58% utilization of its final cells, fixed at RTL freeze
[[goal]]
figure = "die_area_um2"
max    = 2700
