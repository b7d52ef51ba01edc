# ==============================================================================
# ctp_950.settings.toml : block sign-off settings of the 950 ps grade
# ==============================================================================

# ------------------------------------------------------------------------------
# Macros
# ------------------------------------------------------------------------------

# Replay SRAM, simulated with its own model
[[macro]]
name  = "fakeram7_64x256"
model = ["tb/models/fakeram7_64x256.sv"]

# ------------------------------------------------------------------------------
# Modes
# ------------------------------------------------------------------------------

[[mode]]
name = "func"
sdc  = ["constraints/ctp_950.func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/ctp_950.shift.sdc"]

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
