# ==============================================================================
# ctp.flow.sdc : block constraints of the layout flow
# ==============================================================================

# Times in ps, capacitance in fF.

# The layout times the functional constraints with scan_en free, so that the
# shift paths from each flop to the next one's scan input get hold repair too.
source constraints/ctp.func.sdc

unset_case_analysis [get_ports scan_en]

# ------------------------------------------------------------------------------
# Scan enable
# ------------------------------------------------------------------------------

# scan_en changes only between shift cycles of 10 ns, ten core cycles. Its
# setup to the scan flops, clock gates and tiles gets those ten cycles, and
# its hold check stays at the launch edge.
set_multicycle_path -setup 10 -from [get_ports scan_en]
set_multicycle_path -hold   9 -from [get_ports scan_en]

# ------------------------------------------------------------------------------
# Clock edges
# ------------------------------------------------------------------------------

# Sign-off holds the clock pins' slew to 60 ps at the typical corner. The
# tree and its repair are held to that at every corner.
set_max_transition 60 -clock_path [all_clocks]

# ------------------------------------------------------------------------------
# Hold margin
# ------------------------------------------------------------------------------

# Sign-off's extraction read hold up to 5.3 ps worse than the flow's last
# estimate, on the tower inputs into the feeder and on the ring inputs of
# tile 0, whose trunk's long wires put its ring clock pin later at FF. The
# layout repairs hold with 5 ps to spare, through the clocks' uncertainty,
# since a positive repair margin also pads paths that meet hold already.
set_clock_uncertainty -hold 13 [all_clocks]

# The inputs that feed the tiles' ring and scan pins met hold at FF in the
# flow and missed it at sign-off by up to 17 ps (ring_din and scan_in[0] into
# tile 0), after the tile's outline grew. Their minimum input delay in the
# layout is 25 ps below sign-off's, so their repair keeps that much more
# margin; their setup budgets have nanoseconds to spare on the ring and 400 ps
# on the scan inputs. The tower inputs keep sign-off's minimum, because with
# the same margin their repair left 52 to 68 ps of hold slack at FF and cost
# in_first 16 ps of setup in flat timing.
set_input_delay {*}$ring -min -25 [get_ports [concat ring_shift ring_update ring_din[*] $ring_scan_in]]
set_input_delay {*}$core -min -25 [get_ports $core_scan_in]

# ------------------------------------------------------------------------------
# Tower input budget
# ------------------------------------------------------------------------------

# Flat timing counts the block's input budgets from the mean clock arrival
# over every register, the tiles' included, which at SS is about 55 ps later
# than the mean over the top's own registers that the layout sees. The layout
# gives the tower inputs that much less time.
set_input_delay {*}$core -max 455 [get_ports {in_valid in_first in_tower[*] in_halo[*]}]

# ------------------------------------------------------------------------------
# Slew margin
# ------------------------------------------------------------------------------

# Sign-off's extraction read up to 398 ps of slew at two repair buffers whose
# Liberty limit is 320 ps. The layout repairs data slews to 250 ps.
set_max_transition 250 [current_design]
