# ==============================================================================
# cells.mk : cell flavours and barred cells for every level
# ==============================================================================

# The first flavour supplies the taps, ties, fillers and clock buffers.
CELL_VT       := LVT RVT SLVT

# ------------------------------------------------------------------------------
# Barred cells
# ------------------------------------------------------------------------------

# Platform's barred small cells
CELL_DONT_USE := *x1p*_ASAP7* *xp*_ASAP7*

# Scan flops and clock gates come only from the scan swap and the RTL.
CELL_DONT_USE += SDF* ICG*

# Flops and latches without a scan twin are barred, so every flop without an
# asynchronous clear is a DFFHQNx*. The reset synchronizer flops have a clear
# and stay outside the chains.
CELL_DONT_USE += DFFHQx4* DFFLQ* DHL* DLL*
