# ==============================================================================
# ctp_tile.settings.toml : tile sign-off settings of every release
# ==============================================================================

# ------------------------------------------------------------------------------
# Modes
# ------------------------------------------------------------------------------

[[mode]]
name = "func"
sdc  = ["constraints/ctp_tile.func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/ctp_tile.shift.sdc"]

# ------------------------------------------------------------------------------
# Port budgets, from the top's schedule
# ------------------------------------------------------------------------------

# Live word and table load from the feeder's registers under the tile
[[timing.port]]
name      = ["tw_*", "cfg_apply"]
modes     = ["func"]
input_ns  = [0.0, 0.300]
driver    = "BUFx4_ASAP7_75t_R"

# Replay word from its stage register, at most two tiles away
[[timing.port]]
name      = ["rp_*"]
modes     = ["func"]
input_ns  = [0.0, 0.400]
driver    = "BUFx4_ASAP7_75t_R"

# Rho from the median's register at the middle of the row
[[timing.port]]
name      = ["rho*"]
modes     = ["func"]
input_ns  = [0.0, 0.550]
driver    = "BUFx4_ASAP7_75t_R"

# Region sums, row sums and the list to registers at the middle of the row
[[timing.port]]
name      = ["rgn_*", "row_*", "cl_*"]
modes     = ["func"]
output_ns = [0.0, 0.550]
load_ff   = 10.0

# Register to register with a neighbour tile across the channel
[[timing.port]]
name      = ["ex_*"]
modes     = ["func"]
input_ns  = [0.0, 0.600]
output_ns = [0.0, 0.600]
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

# Other ports, functional mode: reset, scan and clocks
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
