# =============================================================================
# place_repair.tcl : release 1.7 block, reset port buffers kept
# =============================================================================

# The setup repair of the placed top removes buffers that no timed path
# needs, the input buffer of ring_rst_n among them, while sign-off wants one
# at every port. The buffers on the reset ports are marked dont_touch first
# and stay so.
set block [ord::get_db_block]
foreach port {rst_n ring_rst_n} {
  foreach iterm [[[$block findBTerm $port] getNet] getITerms] {
    set inst [$iterm getInst]
    if { [$iterm isInputSignal] && [string match BUF* [[$inst getMaster] getName]] } {
      $inst setDoNotTouch 1
      puts "reset port buffer [$inst getName] on $port kept"
    }
  }
}

source [file join [file dirname [info script]] .. ctp place_repair.tcl]
