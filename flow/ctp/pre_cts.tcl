# =============================================================================
# pre_cts.tcl : macro clock pins detached before the tree
# =============================================================================

source [file join [file dirname [info script]] clock_tree.tcl]

# The tree builder would balance the SRAMs and tiles on a macro tree apart
# from the registers they exchange data with. The tiles get trunks after the
# tree instead, and the SRAMs hang on the register tree.

set ::detached_clock_pins {}

foreach inst [macros_of "fakeram7_64x256"] {
  detach_clock_pin $inst clk
}

foreach inst [macros_of "ctp_tile*"] {
  detach_clock_pin $inst clk
  detach_clock_pin $inst ring_clk
}

puts "Clock pins taken off for the tree: [llength $::detached_clock_pins]"
