# =============================================================================
# post_cts.tcl : tile trunks, SRAM clocks, padding, then timing repair
# =============================================================================

source [file join [file dirname [info script]] clock_tree.tcl]

set trunk_cell BUFx12_ASAP7_75t_L
set root_cell  BUFx16f_ASAP7_75t_L
set pad_cell   BUFx4_ASAP7_75t_L
set fine_cell  BUFx2_ASAP7_75t_L
set tile_view  $::env(CTP_TILE_VIEW_SLOW)

# Trunks under the tile pins
set tile_pins  [detached_pins clk "ctp_tile*"]
set ring_pins  [detached_pins ring_clk "ctp_tile*"]
set trunk_y    [expr { [lindex [iterm_centre [lindex $tile_pins 0]] 1] - 1.5 }]
set ring_y     [expr { $trunk_y - 1.0 }]

estimate_parasitics -placement

# -----------------------------------------------------------------------------
# Core clock
# -----------------------------------------------------------------------------

# Root buffer and tile trunk
lassign [root_buffer clk clk_root $root_cell] clock_root register_loads root_x root_y
build_trunk clk_trunk $clock_root $tile_pins $trunk_y $trunk_cell

estimate_parasitics -placement

set tile_sinks     [macro_clock_pins "ctp_tile*" clk]
set register_sinks [register_clock_pins clk]
set tile_insertion [view_insertion $tile_view clk [mean_slew $tile_sinks]]

puts [format "Core clock before padding: tile pins %.1f ps, registers %.1f ps" \
  [mean_arrival $tile_sinks] [mean_arrival $register_sinks]]

# The tile pins are padded to the planned arrival, and the top's registers
# to CTP_TILE_LEAD ahead of the tiles' registers, which the tile insertion
# puts later still. Where the register tree alone is later, the trunk waits
# for it. Each side takes coarse pads and then fine ones.
set trunk_pads [pad_to clk_trunk_pad {clk_trunk/A} $tile_sinks $::env(CTP_TILE_PIN_ARRIVAL) \
  $pad_cell [list $root_x $trunk_y]]
set register_target [expr { [mean_arrival $tile_sinks] + $tile_insertion - $::env(CTP_TILE_LEAD) }]
set register_pads [pad_to clk_register_pad $register_loads $register_sinks $register_target \
  $pad_cell [list $root_x $root_y]]
incr register_pads [pad_to clk_register_fine $register_loads $register_sinks $register_target \
  $fine_cell [list $root_x $root_y]]
set trunk_target [expr { [mean_arrival $register_sinks] - $tile_insertion + $::env(CTP_TILE_LEAD) }]
incr trunk_pads [pad_to clk_trunk_late {clk_trunk/A} $tile_sinks $trunk_target $pad_cell [list $root_x $trunk_y]]
incr trunk_pads [pad_to clk_trunk_fine {clk_trunk/A} $tile_sinks $trunk_target $fine_cell [list $root_x $trunk_y]]

puts [format "Core clock: tile pins %.1f ps after %d trunk pads, tile insertion %.1f ps, registers %.1f ps after %d pads" \
  [mean_arrival $tile_sinks] $trunk_pads $tile_insertion [mean_arrival $register_sinks] $register_pads]

# Each SRAM clock pin gets a buffer of its own, fed from the register tree
# early enough that the SRAM is clocked CTP_SRAM_LEAD ahead of the registers.
# The inputs then meet the SRAM's 50 ps hold without padding, and its read
# data gains that much setup.
set sram_target [expr { [mean_arrival $register_sinks] - $::env(CTP_SRAM_LEAD) }]
set index 0
foreach iterm [detached_pins clk "fakeram*"] {
  set net  [hang_early clk_sram_$index clk $iterm $sram_target]
  set pin  "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
  estimate_parasitics -placement
  set pads [pad_to clk_sram_${index}_pad [list $pin] [get_pins $pin] $sram_target $pad_cell [iterm_centre $iterm]]
  puts [format "SRAM %s clocked by %s at %.1f ps after %d pads" [[$iterm getInst] getName] [$net getName] \
    [mean_arrival [get_pins $pin]] $pads]
  incr index
}

# -----------------------------------------------------------------------------
# Ring clock
# -----------------------------------------------------------------------------

# Ring feed from west port
lassign [root_buffer ring_clk ring_root $root_cell] ring_root ring_loads ring_x ring_root_y

set ring_xs     [lmap iterm $ring_pins { lindex [iterm_centre $iterm] 0 }]
set ring_middle [expr { ([tcl::mathfunc::min {*}$ring_xs] + [tcl::mathfunc::max {*}$ring_xs]) / 2.0 }]
set ring_feed   [repeater_chain ring_feed $ring_root \
  [list [list $ring_x $ring_y] [list [expr { ($ring_x + $ring_middle) / 2.0 }] $ring_y]] $root_cell]
build_trunk ring_trunk $ring_feed $ring_pins $ring_y $trunk_cell

estimate_parasitics -placement

set ring_tile_sinks     [macro_clock_pins "ctp_tile*" ring_clk]
set ring_register_sinks [register_clock_pins ring_clk]
set ring_insertion      [view_insertion $tile_view ring_clk [mean_slew $ring_tile_sinks]]

puts [format "Ring clock before padding: tile pins %.1f ps, registers %.1f ps" \
  [mean_arrival $ring_tile_sinks] [mean_arrival $ring_register_sinks]]

# The ring clock has no planned arrival, so the earlier side waits for the
# other, but the tiles' registers are aimed 20 ps ahead of the top's. The
# ring has setup to spare at 20 ns, while tile 0's ring inputs come straight
# from the port and missed hold at FF by 3.5 ps with both sides even.
set ring_lead 20.0
set ring_register_pads [pad_to ring_register_pad $ring_loads $ring_register_sinks \
  [expr { [mean_arrival $ring_tile_sinks] + $ring_insertion + $ring_lead }] $pad_cell [list $ring_x $ring_root_y]]
set ring_trunk_pads [pad_to ring_trunk_pad {ring_feed_0/A} $ring_tile_sinks \
  [expr { [mean_arrival $ring_register_sinks] - $ring_insertion - $ring_lead }] $pad_cell [list $ring_x $ring_root_y]]

puts [format "Ring clock: tile pins %.1f ps after %d trunk pads, tile insertion %.1f ps, registers %.1f ps after %d pads" \
  [mean_arrival $ring_tile_sinks] $ring_trunk_pads $ring_insertion [mean_arrival $ring_register_sinks] $ring_register_pads]

# -----------------------------------------------------------------------------
# Keep the trunks
# -----------------------------------------------------------------------------

# Repair would otherwise resize or remove the hand-placed cells.
foreach inst [[ord::get_db_block] getInsts] {
  if { [regexp {^(clk|ring)_(root|trunk|feed|register_pad|register_fine|sram)} [$inst getName]] } {
    set_dont_touch [get_cells [$inst getName]]
    set_dont_touch [get_nets [[[$inst findITerm Y] getNet] getName]]
  }
}

global_connect
detailed_placement
estimate_parasitics -placement

# -----------------------------------------------------------------------------
# Constraints on the built tree, then repair
# -----------------------------------------------------------------------------

# The port budgets count from the registers' mean clock arrival, which only
# the built tree gives, so the constraints are read again before repair.
set ::clock_tree_built 1
read_sdc $::env(CTP_SDC)
estimate_parasitics -placement

# Hold waits for the global routes, whose wires and clock arrivals come
# close to sign-off's. On placed wires it had padded paths that met hold
# once routed.
repair_timing_helper -setup
detailed_placement
check_placement -verbose
