# =============================================================================
# fill.tcl : release 1.7 block, spare room handed to the fillers
# =============================================================================

set ::env(CTP_SPARE_ROOM_FREE) 1
source [file join [file dirname [info script]] spare_room.tcl]
