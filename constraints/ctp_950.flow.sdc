# ==============================================================================
# ctp_950.flow.sdc : 950 ps grade block constraints of the layout flow
# ==============================================================================

# Units in ps and fF

# The layout times the functional constraints with scan_en free, so that the
# shift paths into each scan input get hold repair too.
source constraints/ctp_950.func.sdc

unset_case_analysis [get_ports scan_en]

# ------------------------------------------------------------------------------
# Scan enable
# ------------------------------------------------------------------------------

# scan_en changes only between 10 ns shift cycles (ten core cycles), so its
# setup gets ten cycles and its hold check stays at the launch edge.
set_multicycle_path -setup 10 -from [get_ports scan_en]
set_multicycle_path -hold   9 -from [get_ports scan_en]

# ------------------------------------------------------------------------------
# Clock edges
# ------------------------------------------------------------------------------

# Sign-off holds clock pin slew to 60 ps at the typical corner, so the tree
# and its repair are held to that at every corner.
set_max_transition 60 -clock_path [all_clocks]

# ------------------------------------------------------------------------------
# Hold margin
# ------------------------------------------------------------------------------

# Hold is repaired on the global routes. Sign-off's extraction read the hold
# of the scan hops within 2 ps of those routes at 19 in 20 of them, and that
# of the tower inputs 4 ps worse in the middle and 18 ps at worst. The flow
# adds 3 ps to sign-off's uncertainty, and the repair's own excess of about
# 7 ps covers the rest (run 2026-12-20-recovery-trials, trial I).
set_clock_uncertainty -hold 11 [all_clocks]

# The inputs into the tiles' ring and scan pins met hold at FF in the flow
# but missed it at sign-off by up to 17 ps (ring_din and scan_in[0] into
# tile 0) after the tile outline grew. Their minimum input delay is 25 ps
# below sign-off's so that repair keeps that much more margin, which their
# setup budgets can spare.
set_input_delay {*}$ring -min -25 [get_ports [concat ring_shift ring_update ring_din[*] $ring_scan_in]]
set_input_delay {*}$core -min -25 [get_ports $core_scan_in]

# ------------------------------------------------------------------------------
# Tower input budget
# ------------------------------------------------------------------------------

# Flat timing counts input budgets from the mean clock arrival over every
# register, tiles included, which at SS was 55 ps later than the mean over
# the top's registers seen here in run 2026-12-20-handshake, 32.5 ps in
# release 1.1 and 16 ps in release 1.2. The tower inputs keep 55 ps less,
# which their setup can spare.
set_input_delay {*}$core -max 455 [get_ports {in_valid in_first in_tower[*] in_halo[*]}]

# ------------------------------------------------------------------------------
# Slew margin
# ------------------------------------------------------------------------------

# Sign-off's extraction read up to 398 ps of slew at two repair buffers with
# a 320 ps limit, so the layout repairs data slew to 250 ps.
set_max_transition 250 [current_design]
