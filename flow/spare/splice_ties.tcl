# ==============================================================================
# splice_ties.tcl : add routed tie wiring to the spare database
# ==============================================================================

read_db $::env(SPARE_ODB)
set block [ord::get_db_block]
set tech  [[ord::get_db] getTech]

# ------------------------------------------------------------------------------
# Routed nets from the tie DEF
# ------------------------------------------------------------------------------

proc routed_statements { path } {
  set handle [open $path]
  set inside 0
  set statement ""
  set statements {}
  while { [gets $handle line] >= 0 } {
    if { !$inside } {
      set inside [regexp {^NETS } $line]
      continue
    }
    if { [string match "END NETS*" $line] } {
      break
    }
    append statement " " $line
    if { [string match "*;" [string trimright $line]] } {
      lappend statements $statement
      set statement ""
    }
  }
  close $handle
  return $statements
}

proc encode_wiring { net words } {
  global block tech
  set wire [$net getWire]
  if { $wire != "NULL" } {
    odb::dbWire_destroy $wire
  }
  set wire    [odb::dbWire_create $net]
  set encoder [odb::dbWireEncoder]
  $encoder begin $wire
  set rule [$net getNonDefaultRule]
  set index 0
  set count [llength $words]
  while { $index < $count } {
    set word [lindex $words $index]
    incr index
    if { $word eq "NEW" || $index == 1 } {
      if { $word eq "NEW" } {
        set word [lindex $words $index]
        incr index
      }
      set layer [$tech findLayer $word]
      if { [lindex $words $index] eq "TAPER" || $rule == "NULL" } {
        if { [lindex $words $index] eq "TAPER" } {
          incr index
        }
        $encoder newPath $layer ROUTED
      } else {
        $encoder newPath $layer ROUTED [$rule getLayerRule $layer]
      }
      set x ""
      continue
    }
    switch -- $word {
      ( {
        set end [lsearch -start $index $words )]
        lassign [lrange $words $index [expr { $end - 1 }]] px py extension
        set index [expr { $end + 1 }]
        if { $px ne "*" } { set x $px }
        if { $py ne "*" } { set y $py }
        if { $extension eq "" } {
          $encoder addPoint $x $y
        } else {
          $encoder addPoint $x $y $extension
        }
      }
      RECT {
        lassign [lrange $words [expr { $index + 1 }] [expr { $index + 4 }]] x1 y1 x2 y2
        set index [expr { $index + 6 }]
        $encoder addRect $x1 $y1 $x2 $y2
      }
      MASK {
        utl::error FLW 964 "Tie splice: MASK in [$net getName] is not handled."
      }
      VIRTUAL {
        utl::error FLW 965 "Tie splice: VIRTUAL in [$net getName] is not handled."
      }
      default {
        set via [$tech findVia $word]
        if { $via != "NULL" } {
          $encoder addTechVia $via
        } else {
          set via [$block findVia $word]
          if { $via == "NULL" } {
            utl::error FLW 966 "Tie splice: no via $word."
          }
          $encoder addVia $via
        }
      }
    }
  }
  $encoder end
}

set spliced 0
foreach statement [routed_statements $::env(TIE_DEF)] {
  set words [string map {( " ( " ) " ) "} $statement]
  set name  [lindex $words 1]
  set net   [$block findNet $name]
  if { $net == "NULL" } {
    utl::error FLW 967 "Tie splice: no net $name in the database."
  }
  set start [lsearch -exact $words ROUTED]
  if { $start < 0 } {
    utl::error FLW 968 "Tie splice: net $name is not routed."
  }
  set end [expr { [llength $words] - 1 }]
  if { [lindex $words $end] eq ";" } {
    incr end -1
  }
  encode_wiring $net [lrange $words [expr { $start + 1 }] $end]
  incr spliced
}
puts "splice_ties: $spliced nets spliced"

# ------------------------------------------------------------------------------
# Fill and write
# ------------------------------------------------------------------------------

filler_placement $::env(FILL_CELLS)
global_connect
write_db $::env(FINAL_ODB)
