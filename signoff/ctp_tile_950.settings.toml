# ==============================================================================
# ctp_tile_950.settings.toml : tile sign-off settings of the 950 ps grade
# ==============================================================================

# ------------------------------------------------------------------------------
# Modes
# ------------------------------------------------------------------------------

[[mode]]
name = "func"
sdc  = ["constraints/ctp_tile_950.func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/ctp_tile_950.shift.sdc"]

# ------------------------------------------------------------------------------
# Port budgets, from release 1.5's routed block
# ------------------------------------------------------------------------------

# Each clk budget is the top's part of the transfer in release 1.5's routed
# block, rounded up to 5 ps, and the tile keeps the rest of 920 ps
# (specification, section 21).

# Live word and table load from the feeder's registers under the tile
[[timing.port]]
name      = ["tw_valid", "tw_et*"]
modes     = ["func"]
input_ns  = [0.0, 0.180]
driver    = "BUFx4_ASAP7_75t_R"

[[timing.port]]
name      = ["tw_first"]
modes     = ["func"]
input_ns  = [0.0, 0.155]
driver    = "BUFx4_ASAP7_75t_R"

[[timing.port]]
name      = ["cfg_apply"]
modes     = ["func"]
input_ns  = [0.0, 0.160]
driver    = "BUFx4_ASAP7_75t_R"

# Replay word from its stage register, at most two tiles away
[[timing.port]]
name      = ["rp_valid", "rp_first"]
modes     = ["func"]
input_ns  = [0.0, 0.160]
driver    = "BUFx4_ASAP7_75t_R"

[[timing.port]]
name      = ["rp_et*"]
modes     = ["func"]
input_ns  = [0.0, 0.405]
driver    = "BUFx4_ASAP7_75t_R"

# Rho from the median's register at the middle of the row
[[timing.port]]
name      = ["rho*"]
modes     = ["func"]
input_ns  = [0.0, 0.575]
driver    = "BUFx4_ASAP7_75t_R"

# Region sums, row sums and the list to registers at the middle of the row
[[timing.port]]
name      = ["rgn_valid"]
modes     = ["func"]
output_ns = [0.0, 0.635]
load_ff   = 10.0

[[timing.port]]
name      = ["rgn_sum*"]
modes     = ["func"]
output_ns = [0.0, 0.425]
load_ff   = 10.0

[[timing.port]]
name      = ["row_valid"]
modes     = ["func"]
output_ns = [0.0, 0.365]
load_ff   = 10.0

[[timing.port]]
name      = ["row_sum*"]
modes     = ["func"]
output_ns = [0.0, 0.260]
load_ff   = 10.0

[[timing.port]]
name      = ["cl_valid"]
modes     = ["func"]
output_ns = [0.0, 0.710]
load_ff   = 10.0

[[timing.port]]
name      = ["cl_data*"]
modes     = ["func"]
output_ns = [0.0, 0.370]
load_ff   = 10.0

# Register to register with a neighbour tile across the channel
[[timing.port]]
name      = ["ex_*"]
modes     = ["func"]
input_ns  = [0.0, 0.465]
output_ns = [0.0, 0.465]
driver    = "BUFx4_ASAP7_75t_R"
load_ff   = 10.0

# Configuration ring, from the west neighbour or the top
[[timing.port]]
name      = ["ring_din*", "ring_dout*", "ring_shift"]
modes     = ["func"]
input_ns  = [0.0, 10.0]
output_ns = [0.0, 10.0]
driver    = "BUFx4_ASAP7_75t_R"
load_ff   = 10.0

# Reset from a top register
[[timing.port]]
name      = ["rst_n"]
modes     = ["func"]
input_ns  = [0.0, 0.350]
driver    = "BUFx4_ASAP7_75t_R"

# Scan ports, from and to the block's scan pins. The ring chain's ports keep
# 10 ns in the SDC.
[[timing.port]]
name      = ["scan_in*"]
modes     = ["func"]
input_ns  = [0.0, 0.650]
driver    = "BUFx4_ASAP7_75t_R"

[[timing.port]]
name      = ["scan_out*"]
modes     = ["func"]
output_ns = [0.0, 0.775]
load_ff   = 10.0

# Other ports, functional mode: scan enable, ring scan and clocks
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
# Scan
# ------------------------------------------------------------------------------

[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "the scan swap and stitching of the layout flow add the chains, which the RTL leaves as tied ports"

# ------------------------------------------------------------------------------
# Crossings
# ------------------------------------------------------------------------------

[[crossing]]
scheme = "static"
from   = ["u_ring.ring_bytes*"]
reason = "the table sets copy the ring bytes at cfg_apply, while the handshake holds every shift off, so the bytes are still"
