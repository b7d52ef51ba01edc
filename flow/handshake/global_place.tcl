# =============================================================================
# global_place.tcl : release 1.7 block, ring bytes north, then chains
# =============================================================================

# Ring bytes that the placer puts in the south strip's east end, beside the
# feeder of tiles 6 and 7, leave no room there for a spare group within
# reach of the feeder's cells. They feed the coefficient registers of the
# north strip, so a ring byte in the south strip east of 280 um moves to the
# middle of the north strip at the same x, before the chains are stitched by
# location.
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set core  [$block getCoreArea]
set line  [expr { int(280.0 * $dbu) }]
set south [expr { [$core yMin] + int($::env(CTP_SOUTH_STRIP) * $dbu) }]
set north [expr { [$core yMax] - int($::env(CTP_NORTH_STRIP) * $dbu / 2) }]
set moved 0
foreach inst [$block getInsts] {
  if { ![string match {u_ring.ring_byte*} [$inst getName]] } {
    continue
  }
  lassign [$inst getLocation] x y
  if { $x > $line && $y < $south } {
    $inst setLocation $x $north
    incr moved
  }
}
puts "ring bytes: $moved moved from the south strip to the north strip"

source [file join [file dirname [info script]] .. grade global_place.tcl]
