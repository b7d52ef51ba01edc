# ==============================================================================
# ctp.toml : block sign-off configuration
# ==============================================================================

# The locked limits, and the supply bump feed points that the power grid
# step writes (flow/ctp/bumps.tcl)
include = ["signoff/ctp.limits.toml", "flow/ctp/power_sources.toml"]
design  = "designs/ctp.json"

# ------------------------------------------------------------------------------
# Macros
# ------------------------------------------------------------------------------

# Replay SRAM, simulated with its own model
[[macro]]
name  = "fakeram7_64x256"
model = ["tb/models/fakeram7_64x256.sv"]

# Hardened tile, with its abstract and one timing view a corner
[[macro]]
name = "ctp_tile"
lef  = "build/tile/ctp_tile.lef"
gds  = "build/tile/results/asap7/ctp_tile/base/6_final.gds"
lib  = { slow = "build/tile/ctp_tile_ss.lib", typical = "build/tile/ctp_tile_tt.lib", fast = "build/tile/ctp_tile_ff.lib" }

# ------------------------------------------------------------------------------
# Files
# ------------------------------------------------------------------------------

[files]
synth = "build/synth/ctp.v"
def   = "build/top/results/asap7/ctp/base/6_final.def"
gds   = "build/top/results/asap7/ctp/base/6_final.gds"

# ------------------------------------------------------------------------------
# Modes
# ------------------------------------------------------------------------------

[[mode]]
name = "func"
sdc  = ["constraints/ctp.func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/ctp.shift.sdc"]

# ------------------------------------------------------------------------------
# Scan
# ------------------------------------------------------------------------------

[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "the scan swap and stitching of the layout flow add the top's chains, which the RTL leaves as tied ports"

# ------------------------------------------------------------------------------
# Crossings
# ------------------------------------------------------------------------------

# Shift and capture in shift mode leave the resets alone
[[crossing]]
scheme = "other"
from   = ["rst_n", "ring_rst_n"]
modes  = ["shift"]
reason = "the resets stay high while the chains shift"

[[crossing]]
scheme = "reset"
from   = ["rst_n", "ring_rst_n"]
modes  = ["func"]
reason = "asynchronous resets at the block pins, each synchronized in its own domain"

[[crossing]]
scheme = "synchroniser"
from   = ["u_ring.request"]
reason = "the registered update request into the core"

[[crossing]]
scheme = "synchroniser"
from   = ["u_handshake.busy", "u_handshake.complete"]
reason = "the core's busy and complete flags into the ring side"

[[crossing]]
scheme = "qualified"
from   = ["u_ring.ring_byte*"]
reason = "the coefficients copy the ring bytes at the update's first load, enabled from the request's synchronizer, while the handshake holds every shift off"
