# =============================================================================
# pre_cts.tcl : macro clock pins detached before the tree
# =============================================================================

# The tree builder would put the SRAMs and the tiles on a macro tree of their
# own, balanced apart from the registers that they exchange data with. The
# tiles get trunks of their own after the tree, and the SRAMs hang on the
# register tree.

source [file join [file dirname [info script]] clock_tree.tcl]

set ::detached_clock_pins {}

foreach inst [macros_of "fakeram7_64x256"] {
  detach_clock_pin $inst clk
}

foreach inst [macros_of "ctp_tile*"] {
  detach_clock_pin $inst clk
  detach_clock_pin $inst ring_clk
}

puts "Clock pins taken off for the tree: [llength $::detached_clock_pins]"
